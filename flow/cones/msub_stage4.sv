// Next state of the solver multiplier's stage-4 registers
// (fde_solver_msub, stage 4): product alignment, the low half of a +- p,
// the middle bits' generate and propagate, and the high product term.
// A pivot clears the imaginary terms. Ports are named after the registers
// that they read and feed; a_re_high_4 and a_im_high_4 are plain copies
// and stay out of the cone.
module msub_stage4 (
  input  logic signed [39:0] a_re_3,
  input  logic signed [39:0] a_im_3,
  input  logic signed [32:0] product_re_3,
  input  logic signed [32:0] product_im_3,
  input  logic [5:0]         shift_p_3,
  input  logic               subtract_3,
  input  logic               pivot_3,
  output logic [18:0]        low_re_4,
  output logic [18:0]        low_im_4,
  output logic [39:18]       p_re_high_4,
  output logic [39:18]       p_im_high_4,
  output logic               middle_generate_re_4,
  output logic               middle_generate_im_4,
  output logic               middle_propagate_re_4,
  output logic               middle_propagate_im_4
);

  localparam int LOW_BITS = 18;
  localparam int MIDDLE_BITS = 30;
  localparam int MIDDLE_WIDTH = MIDDLE_BITS - LOW_BITS;

  logic signed [39:0] p_re_aligned;
  logic signed [39:0] p_im_aligned;
  logic [39:0] p_re_term;
  logic [39:0] p_im_term;
  logic [LOW_BITS:0] low_re;
  logic [LOW_BITS:0] low_im;
  logic [LOW_BITS+1:0] low_re_wide;
  logic [LOW_BITS+1:0] low_im_wide;
  logic [MIDDLE_WIDTH:0] middle_re;
  logic [MIDDLE_WIDTH:0] middle_im;

  assign p_re_aligned = $signed({product_re_3, 7'd0}) >>> shift_p_3;
  assign p_im_aligned = $signed({product_im_3, 7'd0}) >>> shift_p_3;
  assign p_re_term = subtract_3 ? ~p_re_aligned : p_re_aligned;
  assign p_im_term = subtract_3 ? ~p_im_aligned : p_im_aligned;
  // the carry in enters as the low bit of a two-operand add one bit wider,
  // which synthesis maps as a Han-Carlson tree; a + b + c is mapped as a
  // ripple row
  assign low_re_wide = (LOW_BITS+2)'({a_re_3[LOW_BITS-1:0], 1'b1}) + (LOW_BITS+2)'({p_re_term[LOW_BITS-1:0], subtract_3});
  assign low_im_wide = (LOW_BITS+2)'({a_im_3[LOW_BITS-1:0], 1'b1}) + (LOW_BITS+2)'({p_im_term[LOW_BITS-1:0], subtract_3});
  assign low_re = low_re_wide[LOW_BITS+1:1];
  assign low_im = low_im_wide[LOW_BITS+1:1];
  assign middle_re = (MIDDLE_WIDTH+1)'(a_re_3[MIDDLE_BITS-1:LOW_BITS]) + (MIDDLE_WIDTH+1)'(p_re_term[MIDDLE_BITS-1:LOW_BITS]);
  assign middle_im = (MIDDLE_WIDTH+1)'(a_im_3[MIDDLE_BITS-1:LOW_BITS]) + (MIDDLE_WIDTH+1)'(p_im_term[MIDDLE_BITS-1:LOW_BITS]);

  assign low_re_4 = low_re;
  assign p_re_high_4 = p_re_term[39:LOW_BITS];
  assign middle_generate_re_4 = middle_re[MIDDLE_WIDTH];
  assign middle_propagate_re_4 = &(a_re_3[MIDDLE_BITS-1:LOW_BITS] ^ p_re_term[MIDDLE_BITS-1:LOW_BITS]);
  assign low_im_4 = pivot_3 ? '0 : low_im;
  assign p_im_high_4 = pivot_3 ? '0 : p_im_term[39:LOW_BITS];
  assign middle_generate_im_4 = pivot_3 ? 1'b0 : middle_im[MIDDLE_WIDTH];
  assign middle_propagate_im_4 = pivot_3 ? 1'b0 : &(a_im_3[MIDDLE_BITS-1:LOW_BITS] ^ p_im_term[MIDDLE_BITS-1:LOW_BITS]);

endmodule
