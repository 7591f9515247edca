module fde_sram_slice (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  fde_pkg::mem_req_t   req,
  output fde_pkg::mem_data_t  rdata,
  input  logic                bist_en,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [8:0]          bist_addr,
  input  logic [1:0]          bist_data,
  input  logic                bist_check,
  input  logic [1:0]          bist_expect,
  output logic                bist_error
);

  // functional input register
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [1:0]  wmask_q;
  logic        input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req.en;
      wen_q <= req.en & req.we;
      ren_q <= req.en & ~req.we;
    end
  end

  fde_clock_gate u_input_gate (
    .clk(clk),
    .enable(req.en),
    .scan_mode(scan_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      din_q <= '0;
      wmask_q <= '0;
    end else begin
      addr_q <= req.addr;
      din_q <= req.wdata;
      wmask_q <= req.wmask;
    end
  end

  // bist input register
  logic        bist_en_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [1:0]  bist_data_q;
  logic [1:0]  expect_q [3];
  logic [2:0]  check_q;
  logic        bist_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      check_q <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_wen_q <= bist_en & bist_we;
      bist_ren_q <= bist_en & bist_re;
      check_q <= {check_q[1:0], bist_en & bist_re & bist_check};
    end
  end

  fde_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_en),
    .scan_mode(scan_mode),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr_q <= '0;
      bist_data_q <= '0;
      expect_q[0] <= '0;
      expect_q[1] <= '0;
      expect_q[2] <= '0;
    end else begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      expect_q[0] <= bist_expect;
      expect_q[1] <= expect_q[0];
      expect_q[2] <= expect_q[1];
    end
  end

  // macro
  logic [63:0] macro_dout;
  logic        macro_men;
  logic        macro_bist_men;

  // a disabled macro in scan_mode keeps unknown read data out of the chains
  assign macro_men = men_q & ~scan_mode;
  assign macro_bist_men = (bist_wen_q | bist_ren_q) & ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({{32{wmask_q[1]}}, {32{wmask_q[0]}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({32{bist_data_q}}),
    .A_BIST_BM({64{1'b1}})
  );

  // capture register
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en_q ? bist_ren_q : ren_q;
    end
  end

  fde_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_mode(scan_mode),
    .gated_clk(capture_clk)
  );

  // the read data path has about 1.1 ns left, so d sees only this mux
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= scan_mode ? din_q : macro_dout;
    end
  end

  // bist compare
  logic mismatch;

  assign mismatch = check_q[2] & (rdata != {32{expect_q[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else if (mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
