module fde_solver #(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       inhibit,
  input  logic                                       scan_mode,
  input  logic                                       start,
  output logic                                       done,
  input  logic                                       bank,
  input  logic [1:0]                                 users,
  input  logic [15:0]                                noise_var,
  input  logic [3:0]                                 exp_rx,
  output fde_pkg::mem_req_t [fde_pkg::NUM_MEMS-1:0]  mem_req,
  input  fde_pkg::mem_data_t [fde_pkg::NUM_MEMS-1:0] mem_rdata,
  output fde_pkg::lane_in_t [LANES-1:0]              lane_in,
  input  fde_pkg::lane_out_t [LANES-1:0]             lane_out
);

  import fde_pkg::*;

  // bin b is fed to the lanes in slots 0 to 17 of period b + 1, and every later
  // step of it sits at a fixed offset from that feed. each shared unit takes at
  // most one step a slot, so the same slot table serves every bin in flight.
  localparam int BIN_CYCLES = 18;
  localparam int READ_SLOT = BIN_CYCLES - MEM_LATENCY - 1;
  localparam int LAST_PERIOD = BLOCK_LEN + 3;
  localparam int RAW_BITS = 35;
  localparam logic [41:0] ZERO = {10'h200, 32'd0};

  // parameters of the block
  logic bank_q;
  logic [1:0] users_q;
  logic [15:0] noise_var_q;
  logic [3:0] exp_rx_q;
  logic clk_params;

  fde_clock_gate u_gate_params (
    .clk       (clk),
    .enable    (start),
    .scan_mode (scan_mode),
    .gated_clk (clk_params)
  );

  always_ff @(posedge clk_params or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
      users_q <= 2'd3;
      noise_var_q <= 16'd1;
      exp_rx_q <= '0;
    end else begin
      bank_q <= bank;
      users_q <= users;
      noise_var_q <= noise_var;
      exp_rx_q <= exp_rx;
    end
  end

  // period and slot
  logic running;
  logic [4:0] slot;
  logic [BIN_CYCLES-1:0] slot_hot;
  logic [9:0] period;
  logic finish;

  assign finish = running && (period == 10'(LAST_PERIOD)) && slot_hot[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      slot_hot <= '0;
      period <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (inhibit) begin
        // BIST stops the solver; every capture and load is decoded from these
        running <= 1'b0;
        slot <= '0;
        slot_hot <= '0;
        period <= '0;
      end else if (start) begin
        running <= 1'b1;
        slot <= 5'(READ_SLOT);
        slot_hot <= BIN_CYCLES'(1) << READ_SLOT;
        period <= '0;
      end else if (finish) begin
        running <= 1'b0;
      end else if (running) begin
        slot_hot <= {slot_hot[BIN_CYCLES-2:0], slot_hot[BIN_CYCLES-1]};
        if (slot_hot[BIN_CYCLES-1]) begin
          slot <= '0;
          period <= period + 10'd1;
        end else begin
          slot <= slot + 5'd1;
        end
      end
    end
  end

  logic read_bin;
  logic feed_bin;
  logic write_bin;

  assign read_bin = running && (period < 10'(BLOCK_LEN));
  assign feed_bin = running && (period >= 10'd1) && (period <= 10'(BLOCK_LEN));
  assign write_bin = running && (period >= 10'd4);

  // reads: one word of every input memory a bin
  logic read_en;
  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en <= read_bin && slot_hot[READ_SLOT];
      read_addr <= period[8:0];
    end
  end

  // lane feed: entry table per lane and slot
  logic [31:0] channel [3][4];
  logic [31:0] received [4];

  for (genvar h = 0; h < 4; h++) begin : g_hydrophone
    for (genvar user = 0; user < 3; user++) begin : g_user
      assign channel[user][h] = mem_rdata[MEM_CH0 + 2 * user + h / 2][32 * (h % 2) +: 32];
    end
    assign received[h] = bank_q ? mem_rdata[MEM_RX2 + h / 2][32 * (h % 2) +: 32] : mem_rdata[MEM_RX0 + h / 2][32 * (h % 2) +: 32];
  end

  // lane 0: R00 R10 R11 R21, first half of z2
  // lane 1: R20 R22 z0 z1, second half of z2
  logic [1:0] user_a [2];
  logic [1:0] user_b [2];
  logic use_received [2];
  logic [1:0] hydrophone [2];

  always_comb begin
    hydrophone[0] = slot[1:0];
    hydrophone[1] = slot[1:0] + 2'd2;
    use_received[0] = 1'b0;
    use_received[1] = 1'b0;
    case (slot[4:2])
      3'd0: begin
        user_a[0] = 2'd0;
        user_b[0] = 2'd0;
        user_a[1] = 2'd2;
        user_b[1] = 2'd0;
      end
      3'd1: begin
        user_a[0] = 2'd1;
        user_b[0] = 2'd0;
        user_a[1] = 2'd2;
        user_b[1] = 2'd2;
      end
      3'd2: begin
        user_a[0] = 2'd1;
        user_b[0] = 2'd1;
        user_a[1] = 2'd0;
        user_b[1] = 2'd0;
        use_received[1] = 1'b1;
      end
      3'd3: begin
        user_a[0] = 2'd2;
        user_b[0] = 2'd1;
        user_a[1] = 2'd1;
        user_b[1] = 2'd0;
        use_received[1] = 1'b1;
      end
      default: begin
        user_a[0] = 2'd2;
        user_b[0] = 2'd0;
        user_a[1] = 2'd2;
        user_b[1] = 2'd0;
        use_received[0] = 1'b1;
        use_received[1] = 1'b1;
      end
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l < 2) begin : g_used
      logic valid_q;
      logic clear_q;
      logic [31:0] a_q;
      logic [31:0] b_q;
      logic clk_operands;

      fde_clock_gate u_gate_operands (
        .clk       (clk),
        .enable    (feed_bin),
        .scan_mode (scan_mode),
        .gated_clk (clk_operands)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= feed_bin;
        end
      end

      always_ff @(posedge clk_operands or negedge rst_n) begin
        if (!rst_n) begin
          clear_q <= 1'b0;
          a_q <= '0;
          b_q <= '0;
        end else begin
          clear_q <= (slot[1:0] == 2'd0);
          a_q <= channel[user_a[l]][hydrophone[l]];
          b_q <= use_received[l] ? received[hydrophone[l]] : channel[user_b[l]][hydrophone[l]];
        end
      end

      always_comb begin
        lane_in[l] = '0;
        lane_in[l].valid = valid_q;
        lane_in[l].mode = LANE_MAC;
        lane_in[l].a = a_q;
        lane_in[l].b = b_q;
        lane_in[l].conj_a = 1'b1;
        lane_in[l].clear = clear_q;
      end
    end else begin : g_idle
      // the schedule is bound by the solver's own multiplier, so a third lane stays idle
      assign lane_in[l] = '0;
    end
  end

  // lane results, 5 cycles after their last feed slot
  // the sums are below 2^34 in magnitude, so RAW_BITS holds them exactly
  logic capture_0;
  logic capture_1;
  logic [RAW_BITS-1:0] addend_re_0;
  logic [RAW_BITS-1:0] addend_im_0;
  logic [RAW_BITS-1:0] addend_re_1;
  logic [RAW_BITS-1:0] raw_re_0;
  logic [RAW_BITS-1:0] raw_im_0;
  logic [RAW_BITS-1:0] raw_re_1;
  logic [RAW_BITS-1:0] raw_im_1;
  logic clk_raw_0;
  logic clk_raw_1;

  assign capture_0 = running && (slot_hot[8] || slot_hot[12] || slot_hot[16] || slot_hot[2] || slot_hot[4]);
  assign capture_1 = running && (slot_hot[8] || slot_hot[12] || slot_hot[16] || slot_hot[2]);

  always_comb begin
    addend_re_0 = '0;
    addend_im_0 = '0;
    addend_re_1 = '0;
    if (slot_hot[4]) begin
      addend_re_0 = lane_out[1].acc_re[RAW_BITS-1:0];
      addend_im_0 = lane_out[1].acc_im[RAW_BITS-1:0];
    end
    if (slot_hot[8] || slot_hot[16]) begin
      addend_re_0 = RAW_BITS'(noise_var_q);
    end
    if (slot_hot[12]) begin
      addend_re_1 = RAW_BITS'(noise_var_q);
    end
  end

  fde_clock_gate u_gate_raw_0 (
    .clk       (clk),
    .enable    (capture_0),
    .scan_mode (scan_mode),
    .gated_clk (clk_raw_0)
  );

  fde_clock_gate u_gate_raw_1 (
    .clk       (clk),
    .enable    (capture_1),
    .scan_mode (scan_mode),
    .gated_clk (clk_raw_1)
  );

  always_ff @(posedge clk_raw_0 or negedge rst_n) begin
    if (!rst_n) begin
      raw_re_0 <= '0;
      raw_im_0 <= '0;
    end else begin
      raw_re_0 <= lane_out[0].acc_re[RAW_BITS-1:0] + addend_re_0;
      raw_im_0 <= lane_out[0].acc_im[RAW_BITS-1:0] + addend_im_0;
    end
  end

  always_ff @(posedge clk_raw_1 or negedge rst_n) begin
    if (!rst_n) begin
      raw_re_1 <= '0;
      raw_im_1 <= '0;
    end else begin
      raw_re_1 <= lane_out[1].acc_re[RAW_BITS-1:0] + addend_re_1;
      raw_im_1 <= lane_out[1].acc_im[RAW_BITS-1:0];
    end
  end

  // the capture slots assume LANE_LATENCY = 4 through the core's lane mux
  logic capture_bin;

  assign capture_bin = ((slot_hot[8] || slot_hot[12] || slot_hot[16]) && feed_bin)
                    || ((slot_hot[2] || slot_hot[4]) && (period >= 10'd2) && (period <= 10'(BLOCK_LEN + 1)));

  assert property (@(posedge clk) disable iff (!rst_n) !capture_bin || (lane_out[0].valid && lane_out[1].valid));

  // solver inputs: norm(R, 0) and norm(z, 0), lane 0 then lane 1
  // the lane select is decoded a slot early, since it drives 70 mux bits
  logic input_valid;
  logic input_from_1;
  logic [41:0] input_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_from_1 <= 1'b0;
    end else begin
      input_from_1 <= slot_hot[9] || slot_hot[13] || slot_hot[17] || slot_hot[3];
    end
  end

  assign input_valid = running && (slot_hot[10] || slot_hot[14] || slot_hot[0] || slot_hot[4] || slot_hot[9] || slot_hot[13] || slot_hot[17] || slot_hot[3] || slot_hot[5]);

  fde_solver_norm #(.WIDTH(RAW_BITS)) u_input_norm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .in_valid    (input_valid),
    .in_re       (input_from_1 ? raw_re_1 : raw_re_0),
    .in_im       (input_from_1 ? raw_im_1 : raw_im_0),
    .in_exponent (12'd0),
    .out_value   (input_value)
  );

  // held values, loaded in the slot where they appear
  logic [41:0] msub_value;
  logic [15:0] recip_mantissa;
  logic [9:0] recip_exponent;
  logic [41:0] recip_value;

  assign recip_value = {recip_exponent, 16'd0, recip_mantissa};

  logic [41:0] r10 [1];
  logic [41:0] r20 [1];
  logic [25:0] r11 [1];
  logic [25:0] r22 [1];
  logic [41:0] z0 [1];
  logic [25:0] r0 [1];
  logic [25:0] r1 [1];
  logic [41:0] l10 [3];
  logic [41:0] l20 [2];
  logic [41:0] w0 [2];
  logic [41:0] c21 [1];
  logic [41:0] v1 [1];
  logic [41:0] v2_partial [1];
  logic [25:0] d2_partial [1];
  logic [41:0] l21 [1];
  logic [41:0] w1 [1];
  logic [41:0] v2 [1];
  logic [41:0] w2 [1];
  logic [41:0] result [1];

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_r10 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[14]),
    .value     (input_value),
    .held      (r10)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_r20 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[11]),
    .value     (input_value),
    .held      (r20)
  );

  fde_solver_hold #(.WIDTH(26), .DEPTH(1)) u_hold_r11 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[0]),
    .value     ({input_value[41:32], input_value[15:0]}),
    .held      (r11)
  );

  fde_solver_hold #(.WIDTH(26), .DEPTH(1)) u_hold_r22 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[15]),
    .value     ({input_value[41:32], input_value[15:0]}),
    .held      (r22)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_z0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[1]),
    .value     (input_value),
    .held      (z0)
  );

  fde_solver_hold #(.WIDTH(26), .DEPTH(1)) u_hold_r0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[15]),
    .value     ({recip_exponent, recip_mantissa}),
    .held      (r0)
  );

  fde_solver_hold #(.WIDTH(26), .DEPTH(1)) u_hold_r1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[12]),
    .value     ({recip_exponent, recip_mantissa}),
    .held      (r1)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(3)) u_hold_l10 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[2]),
    .value     (msub_value),
    .held      (l10)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(2)) u_hold_l20 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[3]),
    .value     (msub_value),
    .held      (l20)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(2)) u_hold_w0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[6]),
    .value     (msub_value),
    .held      (w0)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_c21 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[9]),
    .value     (msub_value),
    .held      (c21)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_v1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[10]),
    .value     (msub_value),
    .held      (v1)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_v2_partial (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[11]),
    .value     (msub_value),
    .held      (v2_partial)
  );

  fde_solver_hold #(.WIDTH(26), .DEPTH(1)) u_hold_d2_partial (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[12]),
    .value     ({msub_value[41:32], msub_value[15:0]}),
    .held      (d2_partial)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_l21 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[17]),
    .value     (msub_value),
    .held      (l21)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_w1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[0]),
    .value     (msub_value),
    .held      (w1)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_v2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[5]),
    .value     (msub_value),
    .held      (v2)
  );

  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_w2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && slot_hot[14]),
    .value     (msub_value),
    .held      (w2)
  );

  // x1, then x0 until it is written
  fde_solver_hold #(.WIDTH(42), .DEPTH(1)) u_hold_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .load      (running && (slot_hot[1] || slot_hot[13])),
    .value     (msub_value),
    .held      (result)
  );

  function automatic logic [41:0] widen(input logic [25:0] value);
    return {value[25:16], 16'd0, value[15:0]};
  endfunction

  // multiplier issue table
  logic msub_valid;
  logic [41:0] operand_a;
  logic [41:0] operand_b;
  logic [41:0] operand_c;
  logic operand_conj;
  logic operand_subtract;
  logic operand_pivot;

  always_comb begin
    msub_valid = running;
    operand_a = ZERO;
    operand_b = ZERO;
    operand_c = ZERO;
    operand_conj = 1'b0;
    operand_subtract = 1'b1;
    operand_pivot = 1'b0;
    unique case (1'b1)
      slot_hot[0]: begin
        // v2 = msub(msub(z2, L20, z0), L21, v1)
        operand_a = v2_partial[0];
        operand_b = l21[0];
        operand_c = v1[0];
      end
      slot_hot[1]: begin
        // w0 = mul(z0, r0)
        operand_b = input_value;
        operand_c = widen(r0[0]);
        operand_subtract = 1'b0;
      end
      slot_hot[2]: begin
        // d1 = Re msub(R11, ~R10, L10)
        operand_a = widen(r11[0]);
        operand_b = r10[0];
        operand_c = msub_value;
        operand_conj = 1'b1;
        operand_pivot = 1'b1;
      end
      slot_hot[3]: begin
        // first step of x0: msub(w0, ~L20, x2)
        operand_a = w0[1];
        operand_b = l20[1];
        operand_c = w2[0];
        operand_conj = 1'b1;
      end
      slot_hot[4]: begin
        // c21 = msub(R21, ~R10, L20)
        operand_a = input_value;
        operand_b = r10[0];
        operand_c = l20[0];
        operand_conj = 1'b1;
      end
      slot_hot[5]: begin
        // v1 = msub(z1, L10, z0)
        operand_a = input_value;
        operand_b = l10[0];
        operand_c = z0[0];
      end
      slot_hot[6]: begin
        // first step of v2: msub(z2, L20, z0)
        operand_a = input_value;
        operand_b = l20[0];
        operand_c = z0[0];
      end
      slot_hot[7]: begin
        // first step of d2: Re msub(R22, ~R20, L20)
        operand_a = widen(r22[0]);
        operand_b = r20[0];
        operand_c = l20[0];
        operand_conj = 1'b1;
        operand_pivot = 1'b1;
      end
      slot_hot[8]: begin
        // x0 = msub(msub(w0, ~L20, x2), ~L10, x1)
        operand_a = msub_value;
        operand_b = l10[2];
        operand_c = result[0];
        operand_conj = 1'b1;
      end
      slot_hot[9]: begin
        // w2 = mul(v2, r2), zero for U < 3
        operand_b = (users_q == 2'd3) ? v2[0] : ZERO;
        operand_c = recip_value;
        operand_subtract = 1'b0;
      end
      slot_hot[12]: begin
        // L21 = mul(c21, r1)
        operand_b = c21[0];
        operand_c = recip_value;
        operand_subtract = 1'b0;
      end
      slot_hot[13]: begin
        // w1 = mul(v1, r1), zero for U < 2
        operand_b = users_q[1] ? v1[0] : ZERO;
        operand_c = widen(r1[0]);
        operand_subtract = 1'b0;
      end
      slot_hot[14]: begin
        // x1 = msub(w1, ~L21, x2)
        operand_a = w1[0];
        operand_b = l21[0];
        operand_c = msub_value;
        operand_conj = 1'b1;
      end
      slot_hot[15]: begin
        // L10 = mul(R10, r0)
        operand_b = r10[0];
        operand_c = recip_value;
        operand_subtract = 1'b0;
      end
      slot_hot[16]: begin
        // L20 = mul(R20, r0)
        operand_b = r20[0];
        operand_c = widen(r0[0]);
        operand_subtract = 1'b0;
      end
      slot_hot[17]: begin
        // d2 = Re msub(Re msub(R22, ~R20, L20), ~c21, L21)
        operand_a = widen(d2_partial[0]);
        operand_b = c21[0];
        operand_c = msub_value;
        operand_conj = 1'b1;
        operand_pivot = 1'b1;
      end
      default: begin
        msub_valid = 1'b0;
      end
    endcase
  end

  fde_solver_msub u_msub (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .in_valid    (msub_valid),
    .in_a        (operand_a),
    .in_b        (operand_b),
    .in_c        (operand_c),
    .in_conj     (operand_conj),
    .in_subtract (operand_subtract),
    .in_pivot    (operand_pivot),
    .out_value   (msub_value)
  );

  // pivots: d0 from the input, d1 and d2 from the multiplier
  // the issue slots keep the reciprocal's two multiplies of every pivot apart
  logic recip_valid;
  logic [41:0] pivot;

  assign recip_valid = running && (slot_hot[10] || slot_hot[7] || slot_hot[4]);
  assign pivot = slot_hot[10] ? input_value : msub_value;

  fde_recip u_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .in_valid     (recip_valid),
    .in_mantissa  (pivot[15:0]),
    .in_exponent  (pivot[41:32]),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent)
  );

  // output at the fixed exponent: k = e + 7 + exp_rx, the shift taken a cycle ahead
  logic [41:0] solution;
  logic signed [11:0] out_shift;
  logic load_conversion;
  logic clk_conversion;
  logic [31:0] conversion_mantissa;
  logic conversion_left;
  logic [4:0] conversion_amount;

  assign solution = slot_hot[15] ? w2[0] : result[0];
  assign out_shift = 12'($signed(solution[41:32])) + 12'sd7 + 12'(exp_rx_q);
  assign load_conversion = running && (slot_hot[15] || slot_hot[2] || slot_hot[14]);

  fde_clock_gate u_gate_conversion (
    .clk       (clk),
    .enable    (load_conversion),
    .scan_mode (scan_mode),
    .gated_clk (clk_conversion)
  );

  always_ff @(posedge clk_conversion or negedge rst_n) begin
    if (!rst_n) begin
      conversion_mantissa <= '0;
      conversion_left <= 1'b0;
      conversion_amount <= '0;
    end else begin
      conversion_mantissa <= solution[31:0];
      conversion_left <= (out_shift >= 12'sd0);
      if (out_shift >= 12'sd0) begin
        conversion_amount <= (out_shift > 12'sd17) ? 5'd17 : 5'(out_shift);
      end else begin
        conversion_amount <= (out_shift < -12'sd17) ? 5'd17 : 5'(-out_shift);
      end
    end
  end

  function automatic logic [15:0] scale(input logic signed [15:0] mantissa, input logic left, input logic [4:0] amount);
    logic signed [33:0] wide;
    if (left) begin
      wide = 34'(mantissa) <<< amount;
      if (wide > 34'sd32767) begin
        scale = 16'h7fff;
      end else if (wide < -34'sd32768) begin
        scale = 16'h8000;
      end else begin
        scale = wide[15:0];
      end
    end else begin
      wide = (34'(mantissa) + (34'sd1 <<< (amount - 5'd1))) >>> amount;
      scale = wide[15:0];
    end
  endfunction

  logic [31:0] converted;

  assign converted[15:0] = scale(conversion_mantissa[15:0], conversion_left, conversion_amount);
  assign converted[31:16] = scale(conversion_mantissa[31:16], conversion_left, conversion_amount);

  // writes: x0 and x1 of bin p - 4 to wk0 in slot 16, x2 of bin p - 3 to wk1 in slot 17
  logic write_wk1;
  logic write_wk0;
  logic [8:0] write_addr;
  logic [31:0] element_0;
  logic [31:0] element_1;
  logic clk_element_0;
  logic clk_element_1;
  logic clk_write_addr;
  logic load_wk0;
  logic load_wk1;
  logic load_element_1;

  assign load_wk0 = write_bin && slot_hot[15];
  assign load_wk1 = running && (period >= 10'd3) && (period < 10'(LAST_PERIOD)) && slot_hot[16];
  assign load_element_1 = write_bin && slot_hot[3];

  fde_clock_gate u_gate_element_0 (
    .clk       (clk),
    .enable    (load_wk0 || load_wk1),
    .scan_mode (scan_mode),
    .gated_clk (clk_element_0)
  );

  fde_clock_gate u_gate_element_1 (
    .clk       (clk),
    .enable    (load_element_1),
    .scan_mode (scan_mode),
    .gated_clk (clk_element_1)
  );

  fde_clock_gate u_gate_write_addr (
    .clk       (clk),
    .enable    (load_wk0 || load_wk1),
    .scan_mode (scan_mode),
    .gated_clk (clk_write_addr)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wk1 <= 1'b0;
      write_wk0 <= 1'b0;
    end else begin
      write_wk1 <= load_wk1;
      write_wk0 <= load_wk0;
    end
  end

  always_ff @(posedge clk_element_0 or negedge rst_n) begin
    if (!rst_n) begin
      element_0 <= '0;
    end else begin
      element_0 <= converted;
    end
  end

  always_ff @(posedge clk_element_1 or negedge rst_n) begin
    if (!rst_n) begin
      element_1 <= '0;
    end else begin
      element_1 <= converted;
    end
  end

  always_ff @(posedge clk_write_addr or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else begin
      write_addr <= 9'(period - (load_wk0 ? 10'd4 : 10'd3));
    end
  end

  // memory requests
  mem_req_t read_req;
  mem_req_t bank_0_req;
  mem_req_t bank_1_req;
  mem_req_t wk0_req;
  mem_req_t wk1_req;

  always_comb begin
    read_req = '0;
    read_req.en = read_en;
    read_req.addr = read_addr;
    bank_0_req = read_req;
    bank_0_req.en = read_en && !bank_q;
    bank_1_req = read_req;
    bank_1_req.en = read_en && bank_q;
    wk0_req = '0;
    wk0_req.en = write_wk0;
    wk0_req.we = 1'b1;
    wk0_req.addr = write_addr;
    wk0_req.wdata = {element_1, element_0};
    wk0_req.wmask = 2'b11;
    wk1_req = '0;
    wk1_req.en = write_wk1;
    wk1_req.we = 1'b1;
    wk1_req.addr = write_addr;
    wk1_req.wdata = {32'd0, element_0};
    wk1_req.wmask = 2'b01;
  end

  for (genvar m = 0; m < NUM_MEMS; m++) begin : g_request
    if (m == MEM_WK0) begin : g_wk0
      assign mem_req[m] = wk0_req;
    end else if (m == MEM_WK1) begin : g_wk1
      assign mem_req[m] = wk1_req;
    end else if (m >= MEM_CH0) begin : g_channel
      assign mem_req[m] = read_req;
    end else if (m >= MEM_RX2) begin : g_bank_1
      assign mem_req[m] = bank_1_req;
    end else begin : g_bank_0
      assign mem_req[m] = bank_0_req;
    end
  end

endmodule
