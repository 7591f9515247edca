// Next state of the solver multiplier's stage-3 product registers
// (fde_solver_msub, stage 3): the two sums of four partial products.
// The logic eco round maps this cone for delay and puts it in place of
// the synthesized one, whose carry chain ripples through 30 gates.
// Ports are named after the registers that they read and feed.
module msub_stage3 (
  input  logic signed [23:0] rr_low_2,
  input  logic signed [23:0] ii_low_2,
  input  logic signed [23:0] ri_low_2,
  input  logic signed [23:0] ir_low_2,
  input  logic signed [23:0] rr_high_2,
  input  logic signed [23:0] ii_high_2,
  input  logic signed [23:0] ri_high_2,
  input  logic signed [23:0] ir_high_2,
  input  logic               conj_2,
  output logic signed [32:0] product_re_3,
  output logic signed [32:0] product_im_3
);

  // Each difference is a sum with the operand inverted and a carry of 1.
  // Two carry-save rows take the four terms to two, and the carries' free
  // low bits take the two 1s; one two-operand add then remains, which
  // synthesis maps as a Han-Carlson tree. A sum of several operands
  // written at once is mapped by Yosys as ripple rows.
  logic [32:0] re_terms [4];
  logic [32:0] im_terms [4];
  logic        re_minus;
  logic        im_minus;

  assign re_minus = !conj_2;
  assign im_minus = conj_2;
  assign re_terms[0] = 33'(rr_high_2) << 8;
  assign re_terms[1] = 33'(rr_low_2);
  assign re_terms[2] = re_minus ? ~(33'(ii_high_2) << 8) : (33'(ii_high_2) << 8);
  assign re_terms[3] = re_minus ? ~33'(ii_low_2) : 33'(ii_low_2);
  assign im_terms[0] = 33'(ri_high_2) << 8;
  assign im_terms[1] = 33'(ri_low_2);
  assign im_terms[2] = im_minus ? ~(33'(ir_high_2) << 8) : (33'(ir_high_2) << 8);
  assign im_terms[3] = im_minus ? ~33'(ir_low_2) : 33'(ir_low_2);

  function automatic logic [65:0] sum_of_four(input logic [32:0] t0, input logic [32:0] t1,
                                              input logic [32:0] t2, input logic [32:0] t3,
                                              input logic carry_in);
    logic [32:0] sum_1;
    logic [32:0] carry_1;
    logic [32:0] sum_2;
    logic [32:0] carry_2;
    sum_1 = t0 ^ t1 ^ t2;
    carry_1 = {((t0[31:0] & t1[31:0]) | (t0[31:0] & t2[31:0]) | (t1[31:0] & t2[31:0])), carry_in};
    sum_2 = sum_1 ^ carry_1 ^ t3;
    carry_2 = {((sum_1[31:0] & carry_1[31:0]) | (sum_1[31:0] & t3[31:0]) | (carry_1[31:0] & t3[31:0])), carry_in};
    return {sum_2, carry_2};
  endfunction

  logic [32:0] re_sum;
  logic [32:0] re_carry;
  logic [32:0] im_sum;
  logic [32:0] im_carry;

  assign {re_sum, re_carry} = sum_of_four(re_terms[0], re_terms[1], re_terms[2], re_terms[3], re_minus);
  assign {im_sum, im_carry} = sum_of_four(im_terms[0], im_terms[1], im_terms[2], im_terms[3], im_minus);
  assign product_re_3 = re_sum + re_carry;
  assign product_im_3 = im_sum + im_carry;

endmodule
