`timescale 1ns/1ps

module tb_mbist;

  localparam int MAX_CYCLES = 5300;

  logic        clk;
  logic        rst_n;
  logic        bist_mode;
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_data;
  logic        bist_check;
  logic [1:0]  bist_expect;
  logic [11:0] slice_error;
  logic        bist_done;
  logic        bist_fail;
  fde_pkg::mem_data_t rdata [12];
  int          errors;
  int          cycles;
  int          expect_fail;
  logic [11:0] expect_errors;

  fde_mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .slice_error(slice_error),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  for (genvar i = 0; i < 12; i++) begin : gen_slice
    fde_sram_slice u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(1'b0),
      .req('0),
      .rdata(rdata[i]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_error(slice_error[i])
    );
  end

  initial clk = 1'b0;
  always #4.3475 clk = ~clk;

  initial begin
    errors = 0;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    if (!$value$plusargs("expect_errors=%h", expect_errors)) begin
      expect_errors = '0;
    end
    rst_n = 1'b0;
    bist_mode = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    // march c- from the rise of bist_mode to bist_done
    bist_mode = 1'b1;
    cycles = 0;
    while (!bist_done && cycles <= MAX_CYCLES) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    $display("INFO bist_cycles %0d", cycles);
    if (!bist_done) begin
      $display("FAIL bist_done not high after %0d cycles", MAX_CYCLES);
      errors++;
    end
    if (bist_fail !== (expect_fail != 0)) begin
      $display("FAIL bist_fail %b, expected %0d, slice errors %b", bist_fail, expect_fail, slice_error);
      errors++;
    end

    // the result holds while bist_mode stays high
    repeat (100) @(posedge clk);
    #1;
    if (!bist_done || bist_fail !== (expect_fail != 0) || bist_en) begin
      $display("FAIL result not held: done %b fail %b bist_en %b", bist_done, bist_fail, bist_en);
      errors++;
    end
    // the last march element reads the background from every word
    for (int i = 0; i < 12; i++) begin
      if (!expect_errors[i] && rdata[i] !== {32{2'b01}}) begin
        $display("FAIL slice %0d last read %h", i, rdata[i]);
        errors++;
      end
    end
    if (slice_error !== expect_errors) begin
      $display("FAIL slice errors %b, expected %b", slice_error, expect_errors);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
