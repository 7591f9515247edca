module fde_solver_hold #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] held [DEPTH]
);

  // each load shifts the older bins down by one
  logic clk_hold;

  fde_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_mode (scan_mode),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        held[i] <= '0;
      end
    end else begin
      held[0] <= value;
      for (int i = 1; i < DEPTH; i++) begin
        held[i] <= held[i-1];
      end
    end
  end

endmodule
