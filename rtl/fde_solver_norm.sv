module fde_solver_norm #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  input  logic [11:0]      in_exponent,
  output logic [41:0]      out_value
);

  localparam logic [9:0] ZERO_EXPONENT = 10'h200;

  // shortest two's complement width of the larger component
  logic [WIDTH-1:0] change_re;
  logic [WIDTH-1:0] change_im;
  logic [WIDTH-1:0] change;
  logic [5:0] shift;

  assign change_re = in_re ^ WIDTH'($signed(in_re) >>> 1);
  assign change_im = in_im ^ WIDTH'($signed(in_im) >>> 1);
  assign change = change_re | change_im;

  // shift = sig - 1 = position of the top change bit + 1, so the result is (S << 15) >>> shift
  // a prefix or and a one-hot encode keep the detection at logarithmic depth
  logic [WIDTH-2:0] above;
  logic [WIDTH-2:0] top;

  always_comb begin
    above = change[WIDTH-2:0];
    for (int level = 0; (1 << level) < WIDTH - 1; level++) begin
      above = above | (above >> (1 << level));
    end
    top = above & ~(above >> 1);
    shift = 6'd0;
    for (int i = 0; i < WIDTH - 1; i++) begin
      if (top[i]) begin
        shift = shift | 6'(i + 1);
      end
    end
  end

  logic clk_stage;

  fde_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_mode (scan_mode),
    .gated_clk (clk_stage)
  );

  logic [WIDTH-1:0] value_re;
  logic [WIDTH-1:0] value_im;
  logic [5:0] shift_q;
  logic [11:0] exponent_q;
  logic zero_q;

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      value_re <= '0;
      value_im <= '0;
      shift_q <= '0;
      exponent_q <= '0;
      zero_q <= 1'b1;
    end else begin
      value_re <= in_re;
      value_im <= in_im;
      shift_q <= shift;
      exponent_q <= in_exponent;
      zero_q <= (in_re == '0) && (in_im == '0);
    end
  end

  // mantissa
  logic signed [WIDTH+14:0] wide_re;
  logic signed [WIDTH+14:0] wide_im;
  logic [WIDTH+14:0] shifted_re;
  logic [WIDTH+14:0] shifted_im;

  assign wide_re = {value_re, 15'd0};
  assign wide_im = {value_im, 15'd0};
  assign shifted_re = wide_re >>> shift_q;
  assign shifted_im = wide_im >>> shift_q;

  assign out_value[15:0] = shifted_re[15:0];
  assign out_value[31:16] = shifted_im[15:0];
  assign out_value[41:32] = zero_q ? ZERO_EXPONENT : 10'(exponent_q + 12'(shift_q) - 12'd15);

endmodule
