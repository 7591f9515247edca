module fde_clock_mux (
  input  logic smp_clk,
  input  logic core_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // a kit cell, so that synthesis keeps one defined mux on the clock path
  sg13g2_mux2_2 u_cell (
    .A0(smp_clk),
    .A1(core_clk),
    .S(scan_mode),
    .X(clk_out)
  );

endmodule
