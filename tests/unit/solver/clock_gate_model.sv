module fde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  // behaviour of the kit's latch-based gate, for the unit bench only
  logic open_latch;

  always_latch begin
    if (!clk) begin
      open_latch = enable || scan_mode;
    end
  end

  assign gated_clk = clk && open_latch;

endmodule
