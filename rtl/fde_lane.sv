module fde_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  fde_pkg::lane_in_t   lane_in,
  output fde_pkg::lane_out_t  lane_out
);

  localparam int TAG_BITS = fde_pkg::LANE_TAG_BITS;
  localparam int ACC_BITS = fde_pkg::ACC_BITS;

  // stage valids, never gated
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  // stage 1: operands, x being w (butterfly) or a (mac)
  logic                 mode_1;
  logic                 conj_1;
  logic                 clear_1;
  logic [1:0]           shift_1;
  logic [TAG_BITS-1:0]  tag_1;
  logic signed [15:0]   x_re_1;
  logic signed [15:0]   x_im_1;
  logic signed [15:0]   b_re_1;
  logic signed [15:0]   b_im_1;
  logic signed [15:0]   x_re_copy_1;
  logic signed [15:0]   x_im_copy_1;
  logic signed [15:0]   b_re_copy_1;
  logic signed [15:0]   b_im_copy_1;
  logic signed [15:0]   a_re_1;
  logic signed [15:0]   a_im_1;

  // stage 2: the eight products of x with the low and high bytes of b
  logic                 mode_2;
  logic                 conj_2;
  logic                 clear_2;
  logic [1:0]           shift_2;
  logic [TAG_BITS-1:0]  tag_2;
  logic signed [15:0]   a_re_2;
  logic signed [15:0]   a_im_2;
  logic signed [23:0]   rr_low_2;
  logic signed [23:0]   ii_low_2;
  logic signed [23:0]   ri_low_2;
  logic signed [23:0]   ir_low_2;
  logic signed [23:0]   rr_high_2;
  logic signed [23:0]   ii_high_2;
  logic signed [23:0]   ri_high_2;
  logic signed [23:0]   ir_high_2;

  // stage 3: full products, butterfly addend with its rounding offset
  logic                 mode_3;
  logic                 clear_3;
  logic [1:0]           shift_3;
  logic [TAG_BITS-1:0]  tag_3;
  logic signed [32:0]   product_re_3;
  logic signed [32:0]   product_im_3;
  logic signed [16:0]   addend_re_3;
  logic signed [16:0]   addend_im_3;

  // stage 4: results
  logic [TAG_BITS-1:0]  tag_4;
  logic signed [ACC_BITS-1:0] acc_re_4;
  logic signed [ACC_BITS-1:0] acc_im_4;
  logic [31:0]          x0_4;
  logic [31:0]          x1_4;

  // clock gates
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_addend_1;
  logic clk_addend_2;
  logic clk_addend_3;
  logic enable_addend_1;
  logic enable_addend_2;
  logic enable_addend_3;
  logic clk_tag_4;
  logic clk_acc_4;
  logic clk_bfly_4;
  logic enable_acc_4;
  logic enable_bfly_4;

  // the butterfly addend a rides in its own registers, idle in mac mode
  assign enable_addend_1 = lane_in.valid && (lane_in.mode == fde_pkg::LANE_BFLY);
  assign enable_addend_2 = valid_1 && (mode_1 == fde_pkg::LANE_BFLY);
  assign enable_addend_3 = valid_2 && (mode_2 == fde_pkg::LANE_BFLY);
  assign enable_acc_4 = valid_3 && (mode_3 == fde_pkg::LANE_MAC);
  assign enable_bfly_4 = valid_3 && (mode_3 == fde_pkg::LANE_BFLY);

  fde_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (lane_in.valid),
    .scan_mode (scan_mode),
    .gated_clk (clk_1)
  );

  fde_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_mode (scan_mode),
    .gated_clk (clk_2)
  );

  fde_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .scan_mode (scan_mode),
    .gated_clk (clk_3)
  );

  fde_clock_gate u_gate_addend_1 (
    .clk       (clk),
    .enable    (enable_addend_1),
    .scan_mode (scan_mode),
    .gated_clk (clk_addend_1)
  );

  fde_clock_gate u_gate_addend_2 (
    .clk       (clk),
    .enable    (enable_addend_2),
    .scan_mode (scan_mode),
    .gated_clk (clk_addend_2)
  );

  fde_clock_gate u_gate_addend_3 (
    .clk       (clk),
    .enable    (enable_addend_3),
    .scan_mode (scan_mode),
    .gated_clk (clk_addend_3)
  );

  fde_clock_gate u_gate_tag_4 (
    .clk       (clk),
    .enable    (valid_3),
    .scan_mode (scan_mode),
    .gated_clk (clk_tag_4)
  );

  fde_clock_gate u_gate_acc_4 (
    .clk       (clk),
    .enable    (enable_acc_4),
    .scan_mode (scan_mode),
    .gated_clk (clk_acc_4)
  );

  fde_clock_gate u_gate_bfly_4 (
    .clk       (clk),
    .enable    (enable_bfly_4),
    .scan_mode (scan_mode),
    .gated_clk (clk_bfly_4)
  );

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= lane_in.valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // stage 1
  logic butterfly_in;

  assign butterfly_in = (lane_in.mode == fde_pkg::LANE_BFLY);

  // Each operand is held twice, and each copy feeds half of the eight
  // multipliers. One register drove all of them through a buffer tree of
  // three levels. The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      mode_1 <= 1'b0;
      conj_1 <= 1'b0;
      clear_1 <= 1'b0;
      shift_1 <= '0;
      tag_1 <= '0;
      x_re_1 <= '0;
      x_im_1 <= '0;
      b_re_1 <= '0;
      b_im_1 <= '0;
      x_re_copy_1 <= '0;
      x_im_copy_1 <= '0;
      b_re_copy_1 <= '0;
      b_im_copy_1 <= '0;
    end else begin
      mode_1 <= lane_in.mode;
      conj_1 <= lane_in.conj_a && !butterfly_in;
      clear_1 <= lane_in.clear;
      shift_1 <= lane_in.shift;
      tag_1 <= lane_in.tag;
      x_re_1 <= butterfly_in ? lane_in.w[15:0] : lane_in.a[15:0];
      x_im_1 <= butterfly_in ? lane_in.w[31:16] : lane_in.a[31:16];
      b_re_1 <= lane_in.b[15:0];
      b_im_1 <= lane_in.b[31:16];
      x_re_copy_1 <= butterfly_in ? lane_in.w[15:0] : lane_in.a[15:0];
      x_im_copy_1 <= butterfly_in ? lane_in.w[31:16] : lane_in.a[31:16];
      b_re_copy_1 <= lane_in.b[15:0];
      b_im_copy_1 <= lane_in.b[31:16];
    end
  end

  always_ff @(posedge clk_addend_1 or negedge rst_n) begin
    if (!rst_n) begin
      a_re_1 <= '0;
      a_im_1 <= '0;
    end else begin
      a_re_1 <= lane_in.a[15:0];
      a_im_1 <= lane_in.a[31:16];
    end
  end

  // stage 2
  // copy 0 serves the products with the low bytes of b, copy 1 the high bytes
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_low;
  logic signed [7:0] b_re_high;
  logic signed [7:0] b_im_high;
  logic signed [8:0] b_re_low_copy;
  logic signed [8:0] b_im_low_copy;
  logic signed [7:0] b_re_high_copy;
  logic signed [7:0] b_im_high_copy;

  assign b_re_low = {1'b0, b_re_1[7:0]};
  assign b_im_low = {1'b0, b_im_1[7:0]};
  assign b_re_high = b_re_copy_1[15:8];
  assign b_im_high = b_im_copy_1[15:8];
  assign b_re_low_copy = {1'b0, b_re_copy_1[7:0]};
  assign b_im_low_copy = {1'b0, b_im_copy_1[7:0]};
  assign b_re_high_copy = b_re_1[15:8];
  assign b_im_high_copy = b_im_1[15:8];

  always_ff @(posedge clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      mode_2 <= 1'b0;
      conj_2 <= 1'b0;
      clear_2 <= 1'b0;
      shift_2 <= '0;
      tag_2 <= '0;
      rr_low_2 <= '0;
      ii_low_2 <= '0;
      ri_low_2 <= '0;
      ir_low_2 <= '0;
      rr_high_2 <= '0;
      ii_high_2 <= '0;
      ri_high_2 <= '0;
      ir_high_2 <= '0;
    end else begin
      mode_2 <= mode_1;
      conj_2 <= conj_1;
      clear_2 <= clear_1;
      shift_2 <= shift_1;
      tag_2 <= tag_1;
      rr_low_2 <= 24'(x_re_1 * b_re_low);
      ii_low_2 <= 24'(x_im_1 * b_im_low);
      ri_low_2 <= 24'(x_re_copy_1 * b_im_low_copy);
      ir_low_2 <= 24'(x_im_copy_1 * b_re_low_copy);
      rr_high_2 <= 24'(x_re_copy_1 * b_re_high);
      ii_high_2 <= 24'(x_im_copy_1 * b_im_high);
      ri_high_2 <= 24'(x_re_1 * b_im_high_copy);
      ir_high_2 <= 24'(x_im_1 * b_re_high_copy);
    end
  end

  always_ff @(posedge clk_addend_2 or negedge rst_n) begin
    if (!rst_n) begin
      a_re_2 <= '0;
      a_im_2 <= '0;
    end else begin
      a_re_2 <= a_re_1;
      a_im_2 <= a_im_1;
    end
  end

  // stage 3: conj(a) * b flips the sign of the x_im terms
  logic signed [32:0] rr;
  logic signed [32:0] ii;
  logic signed [32:0] ri;
  logic signed [32:0] ir;
  logic signed [32:0] round_product;
  logic signed [16:0] round_addend;

  assign rr = (33'(rr_high_2) <<< 8) + 33'(rr_low_2);
  assign ii = (33'(ii_high_2) <<< 8) + 33'(ii_low_2);
  assign ri = (33'(ri_high_2) <<< 8) + 33'(ri_low_2);
  assign ir = (33'(ir_high_2) <<< 8) + 33'(ir_low_2);
  assign round_product = (mode_2 == fde_pkg::LANE_BFLY) ? 33'sd16384 : 33'sd0;

  always_comb begin
    case (shift_2)
      2'd1: round_addend = 17'sd1;
      2'd2: round_addend = 17'sd2;
      2'd3: round_addend = 17'sd4;
      default: round_addend = 17'sd0;
    endcase
  end

  always_ff @(posedge clk_3 or negedge rst_n) begin
    if (!rst_n) begin
      mode_3 <= 1'b0;
      clear_3 <= 1'b0;
      shift_3 <= '0;
      tag_3 <= '0;
      product_re_3 <= '0;
      product_im_3 <= '0;
    end else begin
      mode_3 <= mode_2;
      clear_3 <= clear_2;
      shift_3 <= shift_2;
      tag_3 <= tag_2;
      if (conj_2) begin
        product_re_3 <= rr + ii + round_product;
        product_im_3 <= ri - ir + round_product;
      end else begin
        product_re_3 <= rr - ii + round_product;
        product_im_3 <= ri + ir + round_product;
      end
    end
  end

  always_ff @(posedge clk_addend_3 or negedge rst_n) begin
    if (!rst_n) begin
      addend_re_3 <= '0;
      addend_im_3 <= '0;
    end else begin
      addend_re_3 <= 17'(a_re_2) + round_addend;
      addend_im_3 <= 17'(a_im_2) + round_addend;
    end
  end

  // stage 4: butterfly sums, rounded shift and saturation
  // rounding offset was added in stage 3
  function automatic logic [15:0] scale(input logic signed [18:0] value, input logic [1:0] shift);
    logic signed [18:0] shifted;
    shifted = value >>> shift;
    if (shifted > 19'sd32767) begin
      scale = 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  logic [15:0] x0_re;
  logic [15:0] x0_im;
  logic [15:0] x1_re;
  logic [15:0] x1_im;

  assign twiddled_re = product_re_3[32:15];
  assign twiddled_im = product_im_3[32:15];
  assign sum_re = 19'(addend_re_3) + 19'(twiddled_re);
  assign sum_im = 19'(addend_im_3) + 19'(twiddled_im);
  assign difference_re = 19'(addend_re_3) - 19'(twiddled_re);
  assign difference_im = 19'(addend_im_3) - 19'(twiddled_im);

  assign x0_re = scale(sum_re, shift_3);
  assign x0_im = scale(sum_im, shift_3);
  assign x1_re = scale(difference_re, shift_3);
  assign x1_im = scale(difference_im, shift_3);

  always_ff @(posedge clk_tag_4 or negedge rst_n) begin
    if (!rst_n) begin
      tag_4 <= '0;
    end else begin
      tag_4 <= tag_3;
    end
  end

  // accumulator
  always_ff @(posedge clk_acc_4 or negedge rst_n) begin
    if (!rst_n) begin
      acc_re_4 <= '0;
      acc_im_4 <= '0;
    end else if (clear_3) begin
      acc_re_4 <= ACC_BITS'(product_re_3);
      acc_im_4 <= ACC_BITS'(product_im_3);
    end else begin
      acc_re_4 <= acc_re_4 + ACC_BITS'(product_re_3);
      acc_im_4 <= acc_im_4 + ACC_BITS'(product_im_3);
    end
  end

  always_ff @(posedge clk_bfly_4 or negedge rst_n) begin
    if (!rst_n) begin
      x0_4 <= '0;
      x1_4 <= '0;
    end else begin
      x0_4 <= {x0_im, x0_re};
      x1_4 <= {x1_im, x1_re};
    end
  end

  assign lane_out.valid = valid_4;
  assign lane_out.tag = tag_4;
  assign lane_out.acc_re = acc_re_4;
  assign lane_out.acc_im = acc_im_4;
  assign lane_out.x0 = x0_4;
  assign lane_out.x1 = x1_4;

endmodule
