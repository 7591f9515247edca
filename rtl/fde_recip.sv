module fde_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [15:0] in_mantissa,
  input  logic [9:0]  in_exponent,
  output logic [15:0] out_mantissa,
  output logic [9:0]  out_exponent
);

  // seed table, one entry per 256 mantissa values
  logic [14:0] seed [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed
    localparam int MID = 256 * i + 16512;
    assign seed[i] = 15'(((1 << 30) + MID) / (2 * MID));
  end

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
  logic clk_5;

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

  fde_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (valid_4),
    .scan_mode (scan_mode),
    .gated_clk (clk_5)
  );

  // stage 1: pivot below 1 saturates
  logic saturate;
  logic saturate_1;
  logic [14:0] mantissa_1;
  logic [9:0] exponent_1;

  assign saturate = in_mantissa[15] || (in_mantissa == 16'd0) || ($signed(in_exponent) < -10'sd14);

  always_ff @(posedge clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      saturate_1 <= 1'b0;
      mantissa_1 <= '0;
      exponent_1 <= '0;
    end else begin
      saturate_1 <= saturate;
      mantissa_1 <= in_mantissa[14:0];
      exponent_1 <= -in_exponent - 10'd29;
    end
  end

  // stage 2: seed
  logic saturate_2;
  logic [14:0] mantissa_2;
  logic [9:0] exponent_2;
  logic [14:0] seed_2;

  always_ff @(posedge clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      saturate_2 <= 1'b0;
      mantissa_2 <= '0;
      exponent_2 <= '0;
      seed_2 <= '0;
    end else begin
      saturate_2 <= saturate_1;
      mantissa_2 <= mantissa_1;
      exponent_2 <= exponent_1;
      seed_2 <= seed[mantissa_1[13:8]];
    end
  end

  logic saturate_4;
  logic [9:0] exponent_4;
  logic [14:0] seed_4;
  logic [15:0] correction_4;

  // one multiplier serves m * y0 in stage 3 and y0 * t in stage 5; the caller
  // issues pivots so that the two never fall in one cycle
  logic [14:0] factor_x;
  logic [15:0] factor_y;
  logic [22:0] partial_low;
  logic [22:0] partial_high;

  // The operand select has its own flops, one for each factor, so that
  // valid_2 and its clock gates do not load it. The keep stops synthesis
  // from merging them with valid_2.
  logic select_x;
  logic select_y;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_x <= 1'b0;
      select_y <= 1'b0;
    end else begin
      select_x <= valid_1;
      select_y <= valid_1;
    end
  end

  assign factor_x = select_x ? mantissa_2 : seed_4;
  assign factor_y = select_y ? {1'b0, seed_2} : correction_4;
  assign partial_low = 23'(factor_x * factor_y[7:0]);
  assign partial_high = 23'(factor_x * factor_y[15:8]);

  logic clk_product;
  logic [22:0] product_low;
  logic [22:0] product_high;

  fde_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (valid_2 || valid_4),
    .scan_mode (scan_mode),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= partial_low;
      product_high <= partial_high;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(valid_2 && valid_4));

  // stage 3
  logic saturate_3;
  logic [9:0] exponent_3;
  logic [14:0] seed_3;

  always_ff @(posedge clk_3 or negedge rst_n) begin
    if (!rst_n) begin
      saturate_3 <= 1'b0;
      exponent_3 <= '0;
      seed_3 <= '0;
    end else begin
      saturate_3 <= saturate_2;
      exponent_3 <= exponent_2;
      seed_3 <= seed_2;
    end
  end

  // stage 4: t = (2^30 - m * y0) >> 14, below 2^16 for every seed segment
  logic [30:0] residual;

  assign residual = 31'(1 << 30) - (31'(product_high) << 8) - 31'(product_low);

  always_ff @(posedge clk_4 or negedge rst_n) begin
    if (!rst_n) begin
      saturate_4 <= 1'b0;
      exponent_4 <= '0;
      seed_4 <= '0;
      correction_4 <= '0;
    end else begin
      saturate_4 <= saturate_3;
      exponent_4 <= exponent_3;
      seed_4 <= seed_3;
      correction_4 <= residual[29:14];
    end
  end

  // stage 5
  logic saturate_5;
  logic [9:0] exponent_5;

  always_ff @(posedge clk_5 or negedge rst_n) begin
    if (!rst_n) begin
      saturate_5 <= 1'b0;
      exponent_5 <= '0;
    end else begin
      saturate_5 <= saturate_4;
      exponent_5 <= exponent_4;
    end
  end

  // result, combinational for the forward path
  logic [31:0] newton;
  logic [16:0] estimate;

  assign newton = (32'(product_high) << 8) + 32'(product_low);
  assign estimate = newton[31:15];

  always_comb begin
    if (saturate_5) begin
      out_mantissa = 16'd32767;
      out_exponent = -10'sd15;
    end else begin
      out_exponent = exponent_5;
      if (estimate > 17'd32767) begin
        out_mantissa = 16'd32767;
      end else if (estimate < 17'd16384) begin
        out_mantissa = 16'd16384;
      end else begin
        out_mantissa = estimate[15:0];
      end
    end
  end

endmodule
