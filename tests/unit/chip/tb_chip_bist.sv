`timescale 1ns/1ps

module tb_chip_bist;

  localparam real CORE_HALF = 4.3475;
  localparam real SMP_HALF = 10.0;
  localparam int MAX_CYCLES = 5300;

  logic       core_clk;
  logic       rst_n;
  logic       smp_clk;
  logic       smp_valid;
  logic [7:0] smp_data;
  wire        sym_clk;
  wire        sym_valid;
  wire        sym_start;
  wire        sym_err;
  wire  [7:0] sym_data;
  logic       scan_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic       bist_mode;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  int         errors;
  int         symbol_errors;
  int         cycles;
  int         expect_fail;

  fde_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sym_clk(sym_clk),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .sym_err(sym_err),
    .sym_data(sym_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .bist_mode(bist_mode),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  initial core_clk = 1'b0;
  always #CORE_HALF core_clk = ~core_clk;
  initial smp_clk = 1'b0;
  always #SMP_HALF smp_clk = ~smp_clk;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  // symbol outputs stay low while bist runs
  initial symbol_errors = 0;

  always @(posedge core_clk) begin
    if (bist_mode && (sym_valid || sym_start || sym_err || sym_data != 8'd0)) begin
      $display("FAIL symbol output active during bist at %0t", $time);
      symbol_errors <= symbol_errors + 1;
    end
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;

    // reset of the specified minimum length, 200 ns
    #200;
    check(bist_done === 1'b0 && bist_fail === 1'b0 && scan_out === 4'd0, "status pins low in reset");
    check(sym_clk === 1'b0 && sym_valid === 1'b0, "symbol port low in reset");
    rst_n = 1'b1;
    core_cycles(8);
    check(bist_fail === 1'b0 && scan_out === 4'd0, "status pins after reset");

    // march c- from the pin rise of bist_mode to bist_done at its pin
    bist_mode = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles <= MAX_CYCLES) begin
      core_cycles(1);
      cycles++;
    end
    $display("INFO bist_pin_cycles %0d", cycles);
    check(bist_done === 1'b1, "bist_done within 5,300 cycles");
    check(bist_fail === (expect_fail != 0), "bist_fail result");
    core_cycles(200);
    check(bist_done === 1'b1 && bist_fail === (expect_fail != 0), "result held while bist_mode is high");

    // leaving bist needs rst_n
    bist_mode = 1'b0;
    rst_n = 1'b0;
    #1;
    check(bist_done === 1'b0 && bist_fail === 1'b0, "status pins clear at reset assertion");
    #200;
    rst_n = 1'b1;
    core_cycles(8);
    check(bist_fail === 1'b0, "mmse status low after reset");

    errors += symbol_errors;
    if (errors == 0) begin
      $display("PASS tb_chip_bist");
    end else begin
      $display("FAIL tb_chip_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
