module fde_solver_msub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [41:0] in_a,
  input  logic [41:0] in_b,
  input  logic [41:0] in_c,
  input  logic        in_conj,
  input  logic        in_subtract,
  input  logic        in_pivot,
  output logic [41:0] out_value
);

  // stage valids
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  fde_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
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

  fde_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    (valid_3),
    .scan_mode (scan_mode),
    .gated_clk (clk_4)
  );

  // stage 1: operands
  logic [41:0] a_1;
  logic [41:0] b_1;
  logic [41:0] c_1;
  logic conj_1;
  logic subtract_1;
  logic pivot_1;

  always_ff @(posedge clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      a_1 <= '0;
      b_1 <= '0;
      c_1 <= '0;
      conj_1 <= 1'b0;
      subtract_1 <= 1'b0;
      pivot_1 <= 1'b0;
    end else begin
      a_1 <= in_a;
      b_1 <= in_b;
      c_1 <= in_c;
      conj_1 <= in_conj;
      subtract_1 <= in_subtract;
      pivot_1 <= in_pivot;
    end
  end

  // stage 2: the eight products of b with the low and high bytes of c
  // the sums of products wait for stage 3, since the multiplier fills this stage
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [8:0]  c_re_low;
  logic signed [8:0]  c_im_low;
  logic signed [7:0]  c_re_high;
  logic signed [7:0]  c_im_high;

  assign b_re = b_1[15:0];
  assign b_im = b_1[31:16];
  assign c_re_low = {1'b0, c_1[7:0]};
  assign c_im_low = {1'b0, c_1[23:16]};
  assign c_re_high = c_1[15:8];
  assign c_im_high = c_1[31:24];

  logic signed [23:0] rr_low_2;
  logic signed [23:0] ii_low_2;
  logic signed [23:0] ri_low_2;
  logic signed [23:0] ir_low_2;
  logic signed [23:0] rr_high_2;
  logic signed [23:0] ii_high_2;
  logic signed [23:0] ri_high_2;
  logic signed [23:0] ir_high_2;
  logic [41:0] a_2;
  logic [10:0] product_exponent_2;
  logic a_zero_2;
  logic product_zero_2;
  logic conj_2;
  logic subtract_2;
  logic pivot_2;

  always_ff @(posedge clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      rr_low_2 <= '0;
      ii_low_2 <= '0;
      ri_low_2 <= '0;
      ir_low_2 <= '0;
      rr_high_2 <= '0;
      ii_high_2 <= '0;
      ri_high_2 <= '0;
      ir_high_2 <= '0;
      a_2 <= '0;
      product_exponent_2 <= '0;
      a_zero_2 <= 1'b0;
      product_zero_2 <= 1'b0;
      conj_2 <= 1'b0;
      subtract_2 <= 1'b0;
      pivot_2 <= 1'b0;
    end else begin
      rr_low_2 <= 24'(b_re * c_re_low);
      ii_low_2 <= 24'(b_im * c_im_low);
      ri_low_2 <= 24'(b_re * c_im_low);
      ir_low_2 <= 24'(b_im * c_re_low);
      rr_high_2 <= 24'(b_re * c_re_high);
      ii_high_2 <= 24'(b_im * c_im_high);
      ri_high_2 <= 24'(b_re * c_im_high);
      ir_high_2 <= 24'(b_im * c_re_high);
      a_2 <= a_1;
      product_exponent_2 <= 11'($signed(b_1[41:32])) + 11'($signed(c_1[41:32]));
      a_zero_2 <= (a_1[31:0] == 32'd0);
      product_zero_2 <= (b_1[31:0] == 32'd0) || (c_1[31:0] == 32'd0);
      conj_2 <= conj_1;
      subtract_2 <= subtract_1;
      pivot_2 <= pivot_1;
    end
  end

  // stage 3: product, a aligned to the lsb exponent L = max(a.e - 24, eP - 7)
  // a zero operand picks the other term's alignment, which keeps the zero rules exact
  logic signed [11:0] distance;
  logic a_reference;
  logic [5:0] shift_a;
  logic [5:0] shift_p;
  logic [11:0] lsb_exponent;

  assign distance = 12'($signed(a_2[41:32])) - 12'($signed(product_exponent_2)) - 12'sd17;
  assign a_reference = product_zero_2 || (!a_zero_2 && (distance >= 12'sd0));
  assign lsb_exponent = a_reference ? (12'($signed(a_2[41:32])) - 12'sd24) : (12'($signed(product_exponent_2)) - 12'sd7);

  always_comb begin
    shift_a = 6'd0;
    shift_p = 6'd0;
    if (a_reference) begin
      shift_p = (distance > 12'sd63) ? 6'd63 : 6'(distance);
    end else begin
      shift_a = (distance < -12'sd63) ? 6'd63 : 6'(-distance);
    end
  end

  // one sum of four products each, conj(b) flipping the sign of the b_im terms
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [39:0] a_re_wide;
  logic signed [39:0] a_im_wide;

  always_comb begin
    if (conj_2) begin
      product_re = (33'(rr_high_2) <<< 8) + 33'(rr_low_2) + (33'(ii_high_2) <<< 8) + 33'(ii_low_2);
      product_im = (33'(ri_high_2) <<< 8) + 33'(ri_low_2) - (33'(ir_high_2) <<< 8) - 33'(ir_low_2);
    end else begin
      product_re = (33'(rr_high_2) <<< 8) + 33'(rr_low_2) - (33'(ii_high_2) <<< 8) - 33'(ii_low_2);
      product_im = (33'(ri_high_2) <<< 8) + 33'(ri_low_2) + (33'(ir_high_2) <<< 8) + 33'(ir_low_2);
    end
  end

  assign a_re_wide = {a_2[15:0], 24'd0};
  assign a_im_wide = {a_2[31:16], 24'd0};

  logic signed [39:0] a_re_3;
  logic signed [39:0] a_im_3;
  logic signed [32:0] product_re_3;
  logic signed [32:0] product_im_3;
  logic [5:0] shift_p_3;
  logic [11:0] lsb_exponent_3;
  logic subtract_3;
  logic pivot_3;

  always_ff @(posedge clk_3 or negedge rst_n) begin
    if (!rst_n) begin
      a_re_3 <= '0;
      a_im_3 <= '0;
      product_re_3 <= '0;
      product_im_3 <= '0;
      shift_p_3 <= '0;
      lsb_exponent_3 <= '0;
      subtract_3 <= 1'b0;
      pivot_3 <= 1'b0;
    end else begin
      a_re_3 <= a_re_wide >>> shift_a;
      a_im_3 <= a_im_wide >>> shift_a;
      product_re_3 <= product_re;
      product_im_3 <= product_im;
      shift_p_3 <= shift_p;
      lsb_exponent_3 <= lsb_exponent;
      subtract_3 <= subtract_2;
      pivot_3 <= pivot_2;
    end
  end

  // stage 4: product alignment, and the low half of a +- p
  // a - p is taken as a + ~p + 1; the high half is added in stage 5, where
  // the normalizer leaves most of the period free.
  // the carry across the middle bits of the high half is looked ahead here,
  // beside the low add, so that stage 5 adds the middle and the top bits
  // side by side and the sign detection starts early
  localparam int LOW_BITS = 18;
  localparam int MIDDLE_BITS = 30;
  localparam int MIDDLE_WIDTH = MIDDLE_BITS - LOW_BITS;

  logic signed [39:0] p_re_aligned;
  logic signed [39:0] p_im_aligned;
  logic [39:0] p_re_term;
  logic [39:0] p_im_term;
  logic [LOW_BITS:0] low_re;
  logic [LOW_BITS:0] low_im;

  assign p_re_aligned = $signed({product_re_3, 7'd0}) >>> shift_p_3;
  assign p_im_aligned = $signed({product_im_3, 7'd0}) >>> shift_p_3;
  assign p_re_term = subtract_3 ? ~p_re_aligned : p_re_aligned;
  assign p_im_term = subtract_3 ? ~p_im_aligned : p_im_aligned;
  assign low_re = (LOW_BITS+1)'(a_re_3[LOW_BITS-1:0]) + (LOW_BITS+1)'(p_re_term[LOW_BITS-1:0]) + (LOW_BITS+1)'(subtract_3);
  assign low_im = (LOW_BITS+1)'(a_im_3[LOW_BITS-1:0]) + (LOW_BITS+1)'(p_im_term[LOW_BITS-1:0]) + (LOW_BITS+1)'(subtract_3);

  // middle bits: generate with no carry in, and propagate
  logic [MIDDLE_WIDTH:0] middle_re;
  logic [MIDDLE_WIDTH:0] middle_im;
  logic middle_propagate_re;
  logic middle_propagate_im;

  assign middle_re = (MIDDLE_WIDTH+1)'(a_re_3[MIDDLE_BITS-1:LOW_BITS]) + (MIDDLE_WIDTH+1)'(p_re_term[MIDDLE_BITS-1:LOW_BITS]);
  assign middle_im = (MIDDLE_WIDTH+1)'(a_im_3[MIDDLE_BITS-1:LOW_BITS]) + (MIDDLE_WIDTH+1)'(p_im_term[MIDDLE_BITS-1:LOW_BITS]);
  assign middle_propagate_re = &(a_re_3[MIDDLE_BITS-1:LOW_BITS] ^ p_re_term[MIDDLE_BITS-1:LOW_BITS]);
  assign middle_propagate_im = &(a_im_3[MIDDLE_BITS-1:LOW_BITS] ^ p_im_term[MIDDLE_BITS-1:LOW_BITS]);

  logic [LOW_BITS:0] low_re_4;
  logic [LOW_BITS:0] low_im_4;
  logic [39:LOW_BITS] a_re_high_4;
  logic [39:LOW_BITS] a_im_high_4;
  logic [39:LOW_BITS] p_re_high_4;
  logic [39:LOW_BITS] p_im_high_4;
  logic middle_generate_re_4;
  logic middle_generate_im_4;
  logic middle_propagate_re_4;
  logic middle_propagate_im_4;
  logic [11:0] lsb_exponent_4;

  // a pivot's imaginary part is zero, so all its terms are cleared
  always_ff @(posedge clk_4 or negedge rst_n) begin
    if (!rst_n) begin
      low_re_4 <= '0;
      low_im_4 <= '0;
      a_re_high_4 <= '0;
      a_im_high_4 <= '0;
      p_re_high_4 <= '0;
      p_im_high_4 <= '0;
      middle_generate_re_4 <= 1'b0;
      middle_generate_im_4 <= 1'b0;
      middle_propagate_re_4 <= 1'b0;
      middle_propagate_im_4 <= 1'b0;
      lsb_exponent_4 <= '0;
    end else begin
      low_re_4 <= low_re;
      a_re_high_4 <= a_re_3[39:LOW_BITS];
      p_re_high_4 <= p_re_term[39:LOW_BITS];
      middle_generate_re_4 <= middle_re[MIDDLE_WIDTH];
      middle_propagate_re_4 <= middle_propagate_re;
      if (pivot_3) begin
        low_im_4 <= '0;
        a_im_high_4 <= '0;
        p_im_high_4 <= '0;
        middle_generate_im_4 <= 1'b0;
        middle_propagate_im_4 <= 1'b0;
      end else begin
        low_im_4 <= low_im;
        a_im_high_4 <= a_im_3[39:LOW_BITS];
        p_im_high_4 <= p_im_term[39:LOW_BITS];
        middle_generate_im_4 <= middle_im[MIDDLE_WIDTH];
        middle_propagate_im_4 <= middle_propagate_im;
      end
      lsb_exponent_4 <= lsb_exponent_3;
    end
  end

  // stage 5: high half, its carry from the low half
  localparam int TOP_WIDTH = 41 - MIDDLE_BITS;

  logic top_carry_re;
  logic top_carry_im;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;

  assign top_carry_re = middle_generate_re_4 || (middle_propagate_re_4 && low_re_4[LOW_BITS]);
  assign top_carry_im = middle_generate_im_4 || (middle_propagate_im_4 && low_im_4[LOW_BITS]);

  assign sum_re[LOW_BITS-1:0] = low_re_4[LOW_BITS-1:0];
  assign sum_im[LOW_BITS-1:0] = low_im_4[LOW_BITS-1:0];
  assign sum_re[MIDDLE_BITS-1:LOW_BITS] = a_re_high_4[MIDDLE_BITS-1:LOW_BITS] + p_re_high_4[MIDDLE_BITS-1:LOW_BITS] + MIDDLE_WIDTH'(low_re_4[LOW_BITS]);
  assign sum_im[MIDDLE_BITS-1:LOW_BITS] = a_im_high_4[MIDDLE_BITS-1:LOW_BITS] + p_im_high_4[MIDDLE_BITS-1:LOW_BITS] + MIDDLE_WIDTH'(low_im_4[LOW_BITS]);
  assign sum_re[40:MIDDLE_BITS] = TOP_WIDTH'($signed(a_re_high_4[39:MIDDLE_BITS])) + TOP_WIDTH'($signed(p_re_high_4[39:MIDDLE_BITS])) + TOP_WIDTH'(top_carry_re);
  assign sum_im[40:MIDDLE_BITS] = TOP_WIDTH'($signed(a_im_high_4[39:MIDDLE_BITS])) + TOP_WIDTH'($signed(p_im_high_4[39:MIDDLE_BITS])) + TOP_WIDTH'(top_carry_im);

  // result
  fde_solver_norm #(.WIDTH(41)) u_norm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .in_valid    (valid_4),
    .in_re       (sum_re),
    .in_im       (sum_im),
    .in_exponent (lsb_exponent_4),
    .out_value   (out_value)
  );

endmodule
