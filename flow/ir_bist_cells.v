// Simulation models of the kit cells in the netlist that yosys cannot build
// from Liberty. The standard cells and signal pads come from Liberty through
// yosys read_liberty; these are the rest.

// Integrated clock gate, latch_posedge_precontrol: the latch is open while
// CLK is low, so the enable that a register changes at a rising edge acts
// from the next rising edge on.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

// Pad ring corners and fillers: no signal pins.
module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

// Bond pad of the platform: its pad pin only joins the pad cell's, so it
// loads the net and drives nothing.
module bondpad_70x70 (pad);
  input pad;
endmodule
