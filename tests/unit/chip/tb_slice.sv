`timescale 1ns/1ps

module tb_slice;

  logic               clk;
  logic               rst_n;
  logic               scan_mode;
  fde_pkg::mem_req_t  req;
  fde_pkg::mem_data_t rdata;
  logic               bist_en;
  logic               bist_we;
  logic               bist_re;
  logic [8:0]         bist_addr;
  logic [1:0]         bist_data;
  logic               bist_check;
  logic [1:0]         bist_expect;
  logic               bist_error;
  int                 errors;

  fde_sram_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .req(req),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(bist_error)
  );

  initial clk = 1'b0;
  always #4.3475 clk = ~clk;

  // inputs change 1 ns after an edge, so cycle n runs from edge n to edge n + 1
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic issue(input logic we, input logic [8:0] addr, input logic [63:0] data, input logic [1:0] mask);
    req.en = 1'b1;
    req.we = we;
    req.addr = addr;
    req.wdata = data;
    req.wmask = mask;
    next_cycle();
    req = '0;
  endtask

  task automatic expect_rdata(input logic [63:0] value, input string what);
    if (rdata !== value) begin
      $display("FAIL %s: rdata %h, expected %h", what, rdata, value);
      errors++;
    end
  endtask

  task automatic bist_op(input logic we, input logic [8:0] addr, input logic [1:0] pattern);
    bist_we = we;
    bist_re = !we;
    bist_addr = addr;
    bist_data = pattern;
    bist_check = !we;
    bist_expect = pattern;
    next_cycle();
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_check = 1'b0;
  endtask

  localparam logic [63:0] WORD_A = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] WORD_B = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] WORD_C = 64'h5a5a_0000_ffff_a5a5;
  localparam logic [63:0] WORD_SCAN = 64'h0bad_cafe_dead_beef;

  initial begin
    errors = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    req = '0;
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_addr = '0;
    bist_data = '0;
    bist_check = 1'b0;
    bist_expect = '0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // writes
    issue(1'b1, 9'd5, WORD_A, 2'b11);
    issue(1'b1, 9'd6, WORD_B, 2'b11);
    issue(1'b1, 9'd7, {64{1'b1}}, 2'b11);
    issue(1'b1, 9'd7, WORD_C, 2'b10);
    issue(1'b1, 9'd8, {64{1'b1}}, 2'b11);
    issue(1'b1, 9'd8, WORD_C, 2'b01);
    next_cycle();

    // read latency: valid in cycle t + 3 and held to the next read
    issue(1'b0, 9'd6, '0, 2'b00);
    repeat (3) next_cycle();
    issue(1'b0, 9'd5, '0, 2'b00);
    expect_rdata(WORD_B, "read 5 at t+1");
    next_cycle();
    expect_rdata(WORD_B, "read 5 at t+2");
    next_cycle();
    expect_rdata(WORD_A, "read 5 at t+3");
    repeat (5) next_cycle();
    expect_rdata(WORD_A, "read 5 held");

    // back-to-back reads
    issue(1'b0, 9'd6, '0, 2'b00);
    issue(1'b0, 9'd5, '0, 2'b00);
    issue(1'b0, 9'd6, '0, 2'b00);
    expect_rdata(WORD_B, "burst first word");
    next_cycle();
    expect_rdata(WORD_A, "burst second word");
    next_cycle();
    expect_rdata(WORD_B, "burst third word");

    // element write masks
    issue(1'b0, 9'd7, '0, 2'b00);
    next_cycle();
    next_cycle();
    expect_rdata({WORD_C[63:32], 32'hffff_ffff}, "mask 10");
    issue(1'b0, 9'd8, '0, 2'b00);
    next_cycle();
    next_cycle();
    expect_rdata({32'hffff_ffff, WORD_C[31:0]}, "mask 01");

    // read in the cycle after a write to the same word
    issue(1'b1, 9'd9, WORD_C, 2'b11);
    issue(1'b0, 9'd9, '0, 2'b00);
    next_cycle();
    next_cycle();
    expect_rdata(WORD_C, "read after write");

    // scan bypass: capture loads the data-in register, the macro stays untouched
    scan_mode = 1'b1;
    issue(1'b1, 9'd5, WORD_SCAN, 2'b11);
    next_cycle();
    expect_rdata(WORD_SCAN, "scan bypass");
    scan_mode = 1'b0;
    issue(1'b0, 9'd5, '0, 2'b00);
    next_cycle();
    next_cycle();
    expect_rdata(WORD_A, "macro disabled in scan_mode");

    // bist port and compare
    bist_en = 1'b1;
    next_cycle();
    bist_op(1'b1, 9'd100, 2'b01);
    bist_op(1'b0, 9'd100, 2'b01);
    repeat (5) next_cycle();
    if (bist_error !== 1'b0) begin
      $display("FAIL bist error on a good read");
      errors++;
    end
    expect_rdata({32{2'b01}}, "bist read data");
    bist_we = 1'b0;
    bist_re = 1'b1;
    bist_addr = 9'd100;
    bist_check = 1'b1;
    bist_expect = 2'b10;
    next_cycle();
    bist_re = 1'b0;
    bist_check = 1'b0;
    repeat (2) next_cycle();
    if (bist_error !== 1'b0) begin
      $display("FAIL bist error before the compare cycle");
      errors++;
    end
    repeat (2) next_cycle();
    if (bist_error !== 1'b1) begin
      $display("FAIL bist error not raised on a wrong word");
      errors++;
    end
    repeat (4) next_cycle();
    if (bist_error !== 1'b1) begin
      $display("FAIL bist error not sticky");
      errors++;
    end
    bist_en = 1'b0;
    next_cycle();

    // the functional port is back after bist
    issue(1'b0, 9'd6, '0, 2'b00);
    next_cycle();
    next_cycle();
    expect_rdata(WORD_B, "functional read after bist");

    if (errors == 0) begin
      $display("PASS tb_slice");
    end else begin
      $display("FAIL tb_slice: %0d errors", errors);
    end
    $finish;
  end

endmodule
