module fde_chan_update #(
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
  input  logic [3:0]                                 update_shift,
  input  logic [3:0]                                 exp_rx,
  input  logic [3:0]                                 exp_dec,
  output fde_pkg::mem_req_t [fde_pkg::NUM_MEMS-1:0]  mem_req,
  input  fde_pkg::mem_data_t [fde_pkg::NUM_MEMS-1:0] mem_rdata,
  output fde_pkg::lane_in_t [LANES-1:0]              lane_in,
  input  fde_pkg::lane_out_t [LANES-1:0]             lane_out
);

  import fde_pkg::*;

  // schedule
  // a bin takes PERIOD cycles: HALF cycles of error products (kind A) for
  // bin k, then HALF cycles of update products (kind B) for bin k - 1.
  // product p of either kind runs on lane p % LANES in cycle p / LANES of its
  // half, for hydrophone p % 4 and user p / 4.
  localparam int PRODUCTS = 12;
  localparam int HALF = (PRODUCTS + LANES - 1) / LANES;
  localparam int PERIOD = 2 * HALF;
  localparam int BINS = BLOCK_LEN;
  localparam int SUM_BITS = 34;
  localparam int STEP_BITS = 18;

  function automatic int wrap_slot(input int offset);
    return ((offset % PERIOD) + PERIOD) % PERIOD;
  endfunction

  function automatic int wrap_period(input int offset);
    return (offset - wrap_slot(offset)) / PERIOD;
  endfunction

  function automatic int first_cycle(input int memory);
    return (4 * (memory / 2) + 2 * (memory % 2)) / LANES;
  endfunction

  function automatic int last_cycle(input int memory);
    return (4 * (memory / 2) + 2 * (memory % 2) + 1) / LANES;
  endfunction

  // the capture register of a channel memory holds H for the error products
  // and then, from a second read, H for the update, which is taken into a
  // register one cycle before the add. the add lags the lane output by HOLD
  // cycles (at least MIN_HOLD, the step's two pipeline stages), and the
  // first read may come EARLY cycles ahead of need. the first fitting pair
  // keeps each read's landing out of the other read's use and no two
  // accesses of one memory in one slot.
  localparam int MIN_HOLD = 2;

  function automatic int pick_schedule();
    for (int hold = MIN_HOLD; hold < PERIOD - 5; hold++) begin
      for (int early = 0; early < 4; early++) begin
        logic fits;
        fits = 1'b1;
        for (int memory = 0; memory < 6; memory++) begin
          int span;
          int land_a;
          int land_b;
          int read_a;
          int read_b;
          int write_0;
          int write_1;
          span = last_cycle(memory) - first_cycle(memory);
          land_a = wrap_slot(first_cycle(memory) - 1 - early);
          land_b = wrap_slot(HALF + first_cycle(memory) + 3 + hold);
          read_a = wrap_slot(first_cycle(memory) - 4 - early);
          read_b = wrap_slot(HALF + first_cycle(memory) + hold);
          write_0 = wrap_slot(HALF + first_cycle(memory) + 5 + hold);
          write_1 = wrap_slot(HALF + last_cycle(memory) + 5 + hold);
          if (wrap_slot(land_b - land_a) <= span + early || wrap_slot(land_a - land_b) <= span + 1) begin
            fits = 1'b0;
          end
          if (read_a == read_b || read_a == write_0 || read_a == write_1) begin
            fits = 1'b0;
          end
          if (read_b == write_0 || read_b == write_1) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return 4 * hold + early;
        end
      end
    end
    return 0;
  endfunction

  localparam int HOLD = pick_schedule() / 4;
  localparam int EARLY = pick_schedule() % 4;

  // event offsets in cycles from the first error product of a bin
  localparam int WK1_FIRST = 8 / LANES;
  localparam int READ_RX = HALF + 2;
  localparam int READ_A_WK0 = -4;
  localparam int READ_B_WK0 = PERIOD + HALF - 4;
  localparam int READ_A_WK1 = WK1_FIRST - 4;
  localparam int READ_B_WK1 = PERIOD + HALF + WK1_FIRST - 4;
  localparam int SHIFT_ERROR = HALF + 6;
  localparam int ROUND_ERROR = HALF + 7;
  localparam int LAST_PERIOD = BINS + 2;
  localparam int DONE_SLOT = 5 + HOLD;

  typedef struct packed {
    logic       update;
    logic [1:0] user;
    logic [1:0] hydrophone;
    logic [8:0] bin;
  } op_tag_t;

  // counters
  // the counter runs one cycle ahead: its value is the cycle in which the
  // requests and lane operands decoded from it are presented.
  logic       running;
  logic [9:0] period;
  logic [3:0] slot;
  logic       finish;

  assign finish = running && (period == 10'(LAST_PERIOD)) && (slot == 4'(DONE_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period <= '0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (inhibit) begin
        // BIST stops the channel update
        running <= 1'b0;
        period <= '0;
        slot <= '0;
      end else if (start) begin
        running <= 1'b1;
        period <= '0;
        slot <= '0;
      end else if (finish) begin
        running <= 1'b0;
      end else if (running) begin
        if (slot == 4'(PERIOD - 1)) begin
          slot <= '0;
          period <= period + 10'd1;
        end else begin
          slot <= slot + 4'd1;
        end
      end
    end
  end

  function automatic logic [8:0] event_bin(input logic [9:0] now, input int offset);
    return 9'(now - 10'(1 + wrap_period(offset)));
  endfunction

  function automatic logic event_hit(input logic running_now, input logic [9:0] now, input logic [3:0] at, input int offset);
    logic [9:0] bin;
    bin = now - 10'(1 + wrap_period(offset));
    return running_now && (at == 4'(wrap_slot(offset))) && (now >= 10'(1 + wrap_period(offset))) && (bin < 10'(BINS));
  endfunction

  // shifts of the block, from the exponents at start
  // the update shift g = 21 + MU - exp_dec - exp_rx runs from -7 to 32. the
  // product is taken 7 bits left, so one right shift by g + 7 (or g + 6 and
  // a rounding half step where g > 0) covers both signs.
  logic [4:0] error_shift;
  logic [5:0] step_shift;
  logic       step_round;
  logic signed [7:0] gain_shift;

  assign gain_shift = 8'sd21 + 8'($signed({1'b0, update_shift})) - 8'($signed({1'b0, exp_dec})) - 8'($signed({1'b0, exp_rx}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_shift <= '0;
      step_shift <= '0;
      step_round <= 1'b0;
    end else if (start) begin
      error_shift <= 5'(5'd12 + 5'(exp_rx) - 5'(exp_dec));
      step_round <= (gain_shift > 8'sd0);
      if (gain_shift > 8'sd0) begin
        step_shift <= 6'(gain_shift + 8'sd6);
      end else begin
        step_shift <= 6'(gain_shift + 8'sd7);
      end
    end
  end

  // gated clock of the datapath
  logic clk_data;

  fde_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (running),
    .scan_mode (scan_mode),
    .gated_clk (clk_data)
  );

  // operands from the memories
  function automatic logic [31:0] element(input mem_data_t word, input logic select);
    return select ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] decision(input mem_data_t wk0_word, input logic [31:0] wk1_element, input logic [1:0] user);
    if (user == 2'd2) begin
      return wk1_element;
    end
    return element(wk0_word, user[0]);
  endfunction

  // lane results and memory words, unpacked once
  logic                out_valid [LANES];
  logic                out_update [LANES];
  logic [1:0]          out_user [LANES];
  logic [1:0]          out_hydrophone [LANES];
  logic [8:0]          out_bin [LANES];
  logic [ACC_BITS-1:0] out_re [LANES];
  logic [ACC_BITS-1:0] out_im [LANES];
  mem_data_t           rdata [NUM_MEMS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_out
    op_tag_t tag;

    assign out_valid[lane] = lane_out[lane].valid;
    assign tag = op_tag_t'(lane_out[lane].tag[$bits(op_tag_t)-1:0]);
    assign out_update[lane] = tag.update;
    assign out_user[lane] = tag.user;
    assign out_hydrophone[lane] = tag.hydrophone;
    assign out_bin[lane] = tag.bin;
    assign out_re[lane] = lane_out[lane].acc_re;
    assign out_im[lane] = lane_out[lane].acc_im;
  end

  for (genvar memory = 0; memory < NUM_MEMS; memory++) begin : g_rdata
    assign rdata[memory] = mem_rdata[memory];
  end

  // lane operations
  logic [3:0] op_cycle;
  logic       op_update;
  logic       op_active;
  logic [9:0] op_bin;

  always_comb begin
    op_update = (slot >= 4'(HALF));
    op_cycle = op_update ? slot - 4'(HALF) : slot;
    op_bin = op_update ? period - 10'd2 : period - 10'd1;
    op_active = running && (op_update ? (period >= 10'd2) : (period >= 10'd1)) && (op_bin < 10'(BINS));
  end

  logic [31:0] error_q [4];
  lane_in_t lane_in_next [LANES];
  logic     lane_valid_next [LANES];

  // each lane decodes only the products that it carries
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      op_tag_t  tag;
      lane_in_t operation;
      logic     carries;
      logic [31:0] estimate_operand;
      logic [31:0] decision_operand;
      logic [31:0] error_operand;
      tag = '0;
      carries = 1'b0;
      estimate_operand = '0;
      decision_operand = '0;
      error_operand = '0;
      for (int product = 0; product < PRODUCTS; product++) begin
        if ((product % LANES == lane) && (op_cycle == 4'(product / LANES))) begin
          carries = (2'(product / 4) < users);
          tag.user = 2'(product / 4);
          tag.hydrophone = 2'(product % 4);
          estimate_operand = element(rdata[MEM_CH0 + 2 * (product / 4) + (product % 4) / 2], 1'((product % 4) % 2));
          decision_operand = decision(rdata[MEM_WK0], rdata[MEM_WK1][31:0], 2'(product / 4));
          error_operand = error_q[product % 4];
        end
      end
      tag.update = op_update;
      tag.bin = op_bin[8:0];
      operation = '0;
      operation.valid = op_active && carries;
      operation.mode = LANE_MAC;
      operation.clear = 1'b1;
      operation.tag = LANE_TAG_BITS'(tag);
      operation.conj_a = op_update;
      if (op_update) begin
        operation.a = decision_operand;
        operation.b = error_operand;
      end else begin
        operation.a = estimate_operand;
        operation.b = decision_operand;
      end
      lane_in_next[lane] = operation;
      lane_valid_next[lane] = operation.valid;
    end
  end

  // valids on the free clock, so that they fall when the pass ends
  logic     lane_valid [LANES];
  lane_in_t lane_held [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= lane_valid_next[lane];
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_held[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_held[lane] <= lane_in_next[lane];
      end
    end
  end

  // valid is the first field of a lane operation
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_in
    assign lane_in[lane] = {lane_valid[lane], lane_held[lane][$bits(lane_in_t)-2:0]};
  end

  // error results of the lanes, registered before the accumulation
  // the decode of a lane's tag, the buffer tree of its select and the
  // 34-bit add do not fit one cycle, so the accumulation takes the results
  // one cycle later with the selects decoded, and the error events lag by
  // that cycle. a lane never carries some hydrophones (with two lanes,
  // lane 0 only the even ones), and their selects are left out.
  function automatic logic lane_carries(input int lane, input int h);
    logic carries;
    carries = 1'b0;
    for (int product = 0; product < PRODUCTS; product++) begin
      if ((product % LANES == lane) && (product % 4 == h)) begin
        carries = 1'b1;
      end
    end
    return carries;
  endfunction

  logic [3:0]                 result_select [LANES];
  logic                       result_restart [LANES];
  logic signed [SUM_BITS-1:0] result_re [LANES];
  logic signed [SUM_BITS-1:0] result_im [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_select[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int h = 0; h < 4; h++) begin
          result_select[lane][h] <= lane_carries(lane, h) && out_valid[lane] && !out_update[lane] && (out_hydrophone[lane] == 2'(h));
        end
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_restart[lane] <= 1'b0;
        result_re[lane] <= '0;
        result_im[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_restart[lane] <= (out_user[lane] == 2'd0);
        result_re[lane] <= SUM_BITS'($signed(out_re[lane]));
        result_im[lane] <= SUM_BITS'($signed(out_im[lane]));
      end
    end
  end

  // error accumulation: acc_h = sum_u H_uh D_u, restarted by the user 0 product
  logic signed [SUM_BITS-1:0] sum_re [4];
  logic signed [SUM_BITS-1:0] sum_im [4];
  logic signed [SUM_BITS-1:0] sum_next_re [4];
  logic signed [SUM_BITS-1:0] sum_next_im [4];
  logic [3:0] sum_load;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic restart;
      logic signed [SUM_BITS-1:0] product_re;
      logic signed [SUM_BITS-1:0] product_im;
      sum_load[h] = 1'b0;
      restart = 1'b0;
      product_re = '0;
      product_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_carries(lane, h) && result_select[lane][h]) begin
          sum_load[h] = 1'b1;
          restart = result_restart[lane];
          product_re = result_re[lane];
          product_im = result_im[lane];
        end
      end
      sum_next_re[h] = (restart ? '0 : sum_re[h]) + product_re;
      sum_next_im[h] = (restart ? '0 : sum_im[h]) + product_im;
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        sum_re[h] <= '0;
        sum_im[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (sum_load[h]) begin
          sum_re[h] <= sum_next_re[h];
          sum_im[h] <= sum_next_im[h];
        end
      end
    end
  end

  // error rounding
  // with acc = A 2^delta + r (0 <= r < 2^delta), the numerics' error
  // sat16(rnd((Y << delta) - acc, delta + 1)) equals
  // sat16((Y - A + (r == 0)) >>> 1), so Y is never shifted. A is clamped to
  // 19 bits, beyond which the result saturates either way.
  // the received words land from HALF + 5 on and are taken with the
  // quotient, so that the bank select and its buffer tree end at a register
  // and not in front of the subtract. each part is taken plus one, which
  // leaves the round stage one add of the inverted quotient with the exact
  // bit as carry. both events are registered from the counter one cycle
  // ahead.
  logic signed [18:0] quotient_re [4];
  logic signed [18:0] quotient_im [4];
  logic [3:0]         exact_re;
  logic [3:0]         exact_im;
  logic signed [16:0] received_re [4];
  logic signed [16:0] received_im [4];
  logic               shift_error;
  logic               round_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_error <= 1'b0;
      round_error <= 1'b0;
    end else begin
      shift_error <= event_hit(running, period, slot, SHIFT_ERROR - 1);
      round_error <= shift_error;
    end
  end

  function automatic logic signed [18:0] clamp_quotient(input logic signed [SUM_BITS-1:0] value, input logic [4:0] shift);
    logic signed [SUM_BITS-1:0] shifted;
    shifted = value >>> shift;
    if (shifted > 262143) begin
      return 19'sd262143;
    end
    if (shifted < -262144) begin
      return -19'sd262144;
    end
    return shifted[18:0];
  endfunction

  function automatic logic no_remainder(input logic signed [SUM_BITS-1:0] value, input logic [4:0] shift);
    logic [SUM_BITS-1:0] mask;
    mask = ~({SUM_BITS{1'b1}} << shift);
    return (value & mask) == '0;
  endfunction

  function automatic logic signed [16:0] increment(input logic [15:0] value);
    return 17'($signed(value)) + 17'sd1;
  endfunction

  function automatic logic [15:0] error_value(input logic signed [16:0] received_plus, input logic signed [18:0] quotient, input logic exact);
    logic signed [20:0] halved;
    halved = (21'(received_plus) + 21'(~quotient) + (exact ? 21'sd1 : 21'sd0)) >>> 1;
    if (halved > 32767) begin
      return 16'h7fff;
    end
    if (halved < -32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  logic [31:0] error_next [4];
  logic [31:0] received_word [4];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      received_word[h] = element(rdata[MEM_RX0 + 2 * bank + h / 2], 1'(h % 2));
      error_next[h][15:0] = error_value(received_re[h], quotient_re[h], exact_re[h]);
      error_next[h][31:16] = error_value(received_im[h], quotient_im[h], exact_im[h]);
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      exact_re <= '0;
      exact_im <= '0;
      for (int h = 0; h < 4; h++) begin
        quotient_re[h] <= '0;
        quotient_im[h] <= '0;
        received_re[h] <= '0;
        received_im[h] <= '0;
        error_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (shift_error) begin
          quotient_re[h] <= clamp_quotient(sum_re[h], error_shift);
          quotient_im[h] <= clamp_quotient(sum_im[h], error_shift);
          exact_re[h] <= no_remainder(sum_re[h], error_shift);
          exact_im[h] <= no_remainder(sum_im[h], error_shift);
          received_re[h] <= increment(received_word[h][15:0]);
          received_im[h] <= increment(received_word[h][31:16]);
        end
        if (round_error) begin
          error_q[h] <= error_next[h];
        end
      end
    end
  end

  // update pipeline
  // the step rnd(conj(D) e, g) takes a shift, then its rounding half step,
  // then waits to be added to the old estimate HOLD cycles after the lane
  // result. it is clamped to 18 bits, beyond which the new estimate
  // saturates either way. an update product needs 33 bits.
  function automatic logic signed [STEP_BITS:0] shift_step(input logic [32:0] product, input logic [5:0] shift);
    logic signed [39:0] shifted;
    shifted = (40'($signed(product)) <<< 7) >>> shift;
    if (shifted[39:STEP_BITS] != {(40 - STEP_BITS){shifted[STEP_BITS]}}) begin
      return shifted[39] ? (STEP_BITS+1)'(-(2 ** STEP_BITS)) : (STEP_BITS+1)'((2 ** STEP_BITS) - 1);
    end
    return shifted[STEP_BITS:0];
  endfunction

  function automatic logic signed [STEP_BITS:0] round_step(input logic signed [STEP_BITS:0] shifted, input logic round);
    if (round) begin
      return (STEP_BITS+1)'(((STEP_BITS+2)'(shifted) + (STEP_BITS+2)'(1)) >>> 1);
    end
    if (shifted[STEP_BITS] != shifted[STEP_BITS-1]) begin
      return shifted[STEP_BITS] ? (STEP_BITS+1)'(-(2 ** (STEP_BITS - 1))) : (STEP_BITS+1)'((2 ** (STEP_BITS - 1)) - 1);
    end
    return shifted;
  endfunction

  function automatic logic [15:0] add_step(input logic [15:0] old_value, input logic signed [STEP_BITS:0] step);
    logic signed [STEP_BITS+1:0] sum;
    sum = (STEP_BITS+2)'($signed(old_value)) + (STEP_BITS+2)'(step);
    if (sum > 32767) begin
      return 16'h7fff;
    end
    if (sum < -32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  logic                      step_valid [LANES][HOLD];
  logic [1:0]                step_user [LANES][HOLD];
  logic [1:0]                step_hydrophone [LANES][HOLD];
  logic [8:0]                step_bin [LANES][HOLD];
  logic signed [STEP_BITS:0] step_re [LANES][HOLD];
  logic signed [STEP_BITS:0] step_im [LANES][HOLD];

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int stage = 0; stage < HOLD; stage++) begin
          step_valid[lane][stage] <= 1'b0;
          step_user[lane][stage] <= '0;
          step_hydrophone[lane][stage] <= '0;
          step_bin[lane][stage] <= '0;
          step_re[lane][stage] <= '0;
          step_im[lane][stage] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        step_valid[lane][0] <= out_valid[lane] && out_update[lane];
        step_user[lane][0] <= out_user[lane];
        step_hydrophone[lane][0] <= out_hydrophone[lane];
        step_bin[lane][0] <= out_bin[lane];
        step_re[lane][0] <= shift_step(out_re[lane][32:0], step_shift);
        step_im[lane][0] <= shift_step(out_im[lane][32:0], step_shift);
        step_valid[lane][1] <= step_valid[lane][0];
        step_user[lane][1] <= step_user[lane][0];
        step_hydrophone[lane][1] <= step_hydrophone[lane][0];
        step_bin[lane][1] <= step_bin[lane][0];
        step_re[lane][1] <= round_step(step_re[lane][0], step_round);
        step_im[lane][1] <= round_step(step_im[lane][0], step_round);
        for (int stage = 2; stage < HOLD; stage++) begin
          step_valid[lane][stage] <= step_valid[lane][stage - 1];
          step_user[lane][stage] <= step_user[lane][stage - 1];
          step_hydrophone[lane][stage] <= step_hydrophone[lane][stage - 1];
          step_bin[lane][stage] <= step_bin[lane][stage - 1];
          step_re[lane][stage] <= step_re[lane][stage - 1];
          step_im[lane][stage] <= step_im[lane][stage - 1];
        end
      end
    end
  end

  // the old estimate, chosen among the products that this lane can carry
  // and held for the add
  logic [31:0] old_estimate [LANES];
  logic [31:0] updated [LANES];

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        old_estimate[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int product = 0; product < PRODUCTS; product++) begin
          if ((product % LANES == lane) && (step_user[lane][HOLD - 2] == 2'(product / 4)) && (step_hydrophone[lane][HOLD - 2] == 2'(product % 4))) begin
            old_estimate[lane] <= element(rdata[MEM_CH0 + 2 * (product / 4) + (product % 4) / 2], 1'((product % 4) % 2));
          end
        end
      end
    end
  end

  // new estimates, registered with their place; the write requests are
  // decoded from these registers
  logic       written_valid [LANES];
  logic [1:0] written_user [LANES];
  logic [1:0] written_hydrophone [LANES];
  logic [8:0] written_bin [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        written_valid[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        written_valid[lane] <= step_valid[lane][HOLD - 1];
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        written_user[lane] <= '0;
        written_hydrophone[lane] <= '0;
        written_bin[lane] <= '0;
        updated[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        written_user[lane] <= step_user[lane][HOLD - 1];
        written_hydrophone[lane] <= step_hydrophone[lane][HOLD - 1];
        written_bin[lane] <= step_bin[lane][HOLD - 1];
        updated[lane] <= {add_step(old_estimate[lane][31:16], step_im[lane][HOLD - 1]), add_step(old_estimate[lane][15:0], step_re[lane][HOLD - 1])};
      end
    end
  end

  // memory requests
  logic       read_next [NUM_MEMS];
  logic [8:0] read_address [NUM_MEMS];
  logic       write_next [6];
  logic [8:0] write_address [6];
  logic [63:0] write_data [6];
  logic [1:0] write_mask [6];
  logic [5:0] channel_read;
  logic [5:0] channel_write;

  always_comb begin
    for (int memory = 0; memory < NUM_MEMS; memory++) begin
      read_next[memory] = 1'b0;
      read_address[memory] = '0;
    end

    // received bins
    if (event_hit(running, period, slot, READ_RX)) begin
      for (int pair_half = 0; pair_half < 2; pair_half++) begin
        read_next[MEM_RX0 + 2 * bank + pair_half] = 1'b1;
        read_address[MEM_RX0 + 2 * bank + pair_half] = event_bin(period, READ_RX);
      end
    end

    // decision spectra, once for the error products and once for the update
    if (event_hit(running, period, slot, READ_A_WK0)) begin
      read_next[MEM_WK0] = 1'b1;
      read_address[MEM_WK0] = event_bin(period, READ_A_WK0);
    end
    if (event_hit(running, period, slot, READ_B_WK0)) begin
      read_next[MEM_WK0] = 1'b1;
      read_address[MEM_WK0] = event_bin(period, READ_B_WK0);
    end
    if ((users == 2'd3) && event_hit(running, period, slot, READ_A_WK1)) begin
      read_next[MEM_WK1] = 1'b1;
      read_address[MEM_WK1] = event_bin(period, READ_A_WK1);
    end
    if ((users == 2'd3) && event_hit(running, period, slot, READ_B_WK1)) begin
      read_next[MEM_WK1] = 1'b1;
      read_address[MEM_WK1] = event_bin(period, READ_B_WK1);
    end

    // channel estimates: two reads of each bin
    for (int memory = 0; memory < 6; memory++) begin
      int read_a;
      int read_b;
      read_a = first_cycle(memory) - 4 - EARLY;
      read_b = PERIOD + HALF + first_cycle(memory) + HOLD;
      if ((memory / 2 < int'(users)) && event_hit(running, period, slot, read_a)) begin
        read_next[MEM_CH0 + memory] = 1'b1;
        read_address[MEM_CH0 + memory] = event_bin(period, read_a);
      end
      if ((memory / 2 < int'(users)) && event_hit(running, period, slot, read_b)) begin
        read_next[MEM_CH0 + memory] = 1'b1;
        read_address[MEM_CH0 + memory] = event_bin(period, read_b);
      end
    end
  end

  // channel estimates: write-back, one element per lane result
  always_comb begin
    for (int memory = 0; memory < 6; memory++) begin
      write_next[memory] = 1'b0;
      write_address[memory] = '0;
      write_data[memory] = '0;
      write_mask[memory] = '0;
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (written_valid[lane] && (written_user[lane] == 2'(memory / 2))
              && (written_hydrophone[lane] == 2'(2 * (memory % 2) + half))) begin
            write_next[memory] = 1'b1;
            write_address[memory] = written_bin[lane];
            write_data[memory][32 * half +: 32] = updated[lane];
            write_mask[memory][half] = 1'b1;
          end
        end
      end
    end
  end


  for (genvar memory = 0; memory < 6; memory++) begin : g_write_any
    assign channel_write[memory] = write_next[memory];
  end

  // read enables on the free clock, so that they fall when the pass ends
  logic       enable_q [NUM_MEMS];
  logic [8:0] address_q [NUM_MEMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int memory = 0; memory < NUM_MEMS; memory++) begin
        enable_q[memory] <= 1'b0;
      end
    end else begin
      for (int memory = 0; memory < NUM_MEMS; memory++) begin
        enable_q[memory] <= read_next[memory];
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int memory = 0; memory < NUM_MEMS; memory++) begin
        address_q[memory] <= '0;
      end
    end else begin
      for (int memory = 0; memory < NUM_MEMS; memory++) begin
        address_q[memory] <= read_address[memory];
      end
    end
  end

  // fields in the order of mem_req_t: en, we, addr, wdata, wmask
  for (genvar memory = 0; memory < NUM_MEMS; memory++) begin : g_request
    if (memory >= MEM_CH0 && memory <= MEM_CH5) begin : g_channel
      assign channel_read[memory - MEM_CH0] = enable_q[memory];
      assign mem_req[memory] = {enable_q[memory] || write_next[memory - MEM_CH0], write_next[memory - MEM_CH0],
                                write_next[memory - MEM_CH0] ? write_address[memory - MEM_CH0] : address_q[memory],
                                write_data[memory - MEM_CH0], write_mask[memory - MEM_CH0]};
    end else begin : g_read_only
      assign mem_req[memory] = {enable_q[memory], 1'b0, address_q[memory], 64'd0, 2'b00};
    end
  end

  // the schedule never puts a read and a write on one channel memory
  assert property (@(posedge clk) disable iff (!rst_n) (channel_read & channel_write) == '0);

endmodule
