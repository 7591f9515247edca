module tb_lane;

  import fde_pkg::*;

  parameter int LANES = 2;
  localparam int OPERATIONS = 4000;

  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  lane_in_t  lane_in;
  lane_out_t lane_out;
  lane_in_t  operations [OPERATIONS];

  always #5 clk = !clk;

  fde_lane u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .lane_in   (lane_in),
    .lane_out  (lane_out)
  );

  string case_path;
  string output_path;
  int    output_file;
  int    latency_errors = 0;
  int    issue_cycle [OPERATIONS];
  int    cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && lane_out.valid) begin
      $fdisplay(output_file, "%041x", lane_out);
      if (cycle - issue_cycle[lane_out.tag] != LANE_LATENCY) begin
        latency_errors <= latency_errors + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("out=%s", output_path)) begin
      $fatal(1, "no +out");
    end
    $readmemh({case_path, "/input.memh"}, operations);
    output_file = $fopen({output_path, "/output.txt"}, "w");
    lane_in = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int i = 0; i < OPERATIONS; i++) begin
      lane_in = operations[i];
      issue_cycle[i] = cycle;
      @(negedge clk);
    end
    lane_in = '0;
    repeat (8) @(negedge clk);
    $fclose(output_file);
    output_file = $fopen({output_path, "/summary.txt"}, "w");
    $fdisplay(output_file, "latency_errors %0d", latency_errors);
    $fclose(output_file);
    $finish;
  end

endmodule
