module fde_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced;

  fde_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(synced)
  );

  // scan bypass so that the tester controls reset directly
  assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
