module fde_chan_update #(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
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
  // A bin takes PERIOD cycles: HALF cycles of error products (kind A) for
  // bin k, then HALF cycles of update products (kind B) for bin k - 1.
  // Product p of either kind runs on lane p % LANES in cycle p / LANES of its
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

  // The capture register of a channel memory holds H for the error products
  // and then, from a second read, H for the update, which is taken into a
  // register one cycle before the add. The add lags the lane output by HOLD
  // cycles (at least MIN_HOLD, the step's two pipeline stages), and the
  // first read may come EARLY cycles ahead of need. The first fitting pair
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
  localparam int SHIFT_ERROR = HALF + 5;
  localparam int ROUND_ERROR = HALF + 6;
  localparam int LAST_PERIOD = BINS + 2;
  localparam int DONE_SLOT = 5 + HOLD;

  typedef struct packed {
    logic       update;
    logic [1:0] user;
    logic [1:0] hydrophone;
    logic [8:0] bin;
  } op_tag_t;

  // counters
  // The counter runs one cycle ahead: its value is the cycle in which the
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
      if (start) begin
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
  // The update shift g = 21 + MU - exp_dec - exp_rx runs from -7 to 32. The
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

  function automatic logic [31:0] decision(input mem_data_t [NUM_MEMS-1:0] rdata, input logic [1:0] user);
    if (user == 2'd2) begin
      return rdata[MEM_WK1][31:0];
    end
    return element(rdata[MEM_WK0], user[0]);
  endfunction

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
  lane_in_t [LANES-1:0] lane_in_next;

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
      for (int product = lane; product < PRODUCTS; product += LANES) begin
        if (op_cycle == 4'(product / LANES)) begin
          carries = (2'(product / 4) < users);
          tag.user = 2'(product / 4);
          tag.hydrophone = 2'(product % 4);
          estimate_operand = element(mem_rdata[MEM_CH0 + 2 * (product / 4) + (product % 4) / 2], 1'((product % 4) % 2));
          decision_operand = decision(mem_rdata, 2'(product / 4));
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
    end
  end

  // valids on the free clock, so that they fall when the pass ends
  logic [LANES-1:0]     lane_valid;
  lane_in_t [LANES-1:0] lane_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= lane_in_next[lane].valid;
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
    end else begin
      lane_held <= lane_in_next;
    end
  end

  // valid is the first field of a lane operation
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_in
    assign lane_in[lane] = {lane_valid[lane], lane_held[lane][$bits(lane_in_t)-2:0]};
  end

  // lane results
  op_tag_t out_tag [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_tag[lane] = op_tag_t'(lane_out[lane].tag[$bits(op_tag_t)-1:0]);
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
        if (lane_out[lane].valid && !out_tag[lane].update && (out_tag[lane].hydrophone == 2'(h))) begin
          sum_load[h] = 1'b1;
          restart = (out_tag[lane].user == 2'd0);
          product_re = SUM_BITS'($signed(lane_out[lane].acc_re));
          product_im = SUM_BITS'($signed(lane_out[lane].acc_im));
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
  // With acc = A 2^delta + r (0 <= r < 2^delta), the numerics' error
  // sat16(rnd((Y << delta) - acc, delta + 1)) equals
  // sat16((Y - A + (r == 0)) >>> 1), so Y is never shifted. A is clamped to
  // 19 bits, beyond which the result saturates either way.
  logic signed [18:0] quotient_re [4];
  logic signed [18:0] quotient_im [4];
  logic [3:0]         exact_re;
  logic [3:0]         exact_im;
  logic               shift_error;
  logic               round_error;

  assign shift_error = event_hit(running, period, slot, SHIFT_ERROR);
  assign round_error = event_hit(running, period, slot, ROUND_ERROR);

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

  function automatic logic [15:0] error_value(input logic [15:0] received, input logic signed [18:0] quotient, input logic exact);
    logic signed [20:0] halved;
    halved = (21'($signed(received)) - 21'(quotient) + (exact ? 21'sd1 : 21'sd0)) >>> 1;
    if (halved > 32767) begin
      return 16'h7fff;
    end
    if (halved < -32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  logic [31:0] error_next [4];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [31:0] received;
      received = element(mem_rdata[MEM_RX0 + 2 * bank + h / 2], 1'(h % 2));
      error_next[h][15:0] = error_value(received[15:0], quotient_re[h], exact_re[h]);
      error_next[h][31:16] = error_value(received[31:16], quotient_im[h], exact_im[h]);
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      exact_re <= '0;
      exact_im <= '0;
      for (int h = 0; h < 4; h++) begin
        quotient_re[h] <= '0;
        quotient_im[h] <= '0;
        error_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (shift_error) begin
          quotient_re[h] <= clamp_quotient(sum_re[h], error_shift);
          quotient_im[h] <= clamp_quotient(sum_im[h], error_shift);
          exact_re[h] <= no_remainder(sum_re[h], error_shift);
          exact_im[h] <= no_remainder(sum_im[h], error_shift);
        end
        if (round_error) begin
          error_q[h] <= error_next[h];
        end
      end
    end
  end

  // update pipeline
  // The step rnd(conj(D) e, g) takes a shift, then its rounding half step,
  // then waits to be added to the old estimate HOLD cycles after the lane
  // result. It is clamped to 20 bits, beyond which the new estimate
  // saturates either way. An update product needs 33 bits.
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
  op_tag_t                   step_tag [LANES][HOLD];
  logic signed [STEP_BITS:0] step_re [LANES][HOLD];
  logic signed [STEP_BITS:0] step_im [LANES][HOLD];

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int stage = 0; stage < HOLD; stage++) begin
          step_valid[lane][stage] <= 1'b0;
          step_tag[lane][stage] <= '0;
          step_re[lane][stage] <= '0;
          step_im[lane][stage] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        step_valid[lane][0] <= lane_out[lane].valid && out_tag[lane].update;
        step_tag[lane][0] <= out_tag[lane];
        step_re[lane][0] <= shift_step(lane_out[lane].acc_re[32:0], step_shift);
        step_im[lane][0] <= shift_step(lane_out[lane].acc_im[32:0], step_shift);
        step_valid[lane][1] <= step_valid[lane][0];
        step_tag[lane][1] <= step_tag[lane][0];
        step_re[lane][1] <= round_step(step_re[lane][0], step_round);
        step_im[lane][1] <= round_step(step_im[lane][0], step_round);
        for (int stage = 2; stage < HOLD; stage++) begin
          step_valid[lane][stage] <= step_valid[lane][stage - 1];
          step_tag[lane][stage] <= step_tag[lane][stage - 1];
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
        for (int product = lane; product < PRODUCTS; product += LANES) begin
          if ((step_tag[lane][HOLD - 2].user == 2'(product / 4)) && (step_tag[lane][HOLD - 2].hydrophone == 2'(product % 4))) begin
            old_estimate[lane] <= element(mem_rdata[MEM_CH0 + 2 * (product / 4) + (product % 4) / 2], 1'((product % 4) % 2));
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      updated[lane][15:0] = add_step(old_estimate[lane][15:0], step_re[lane][HOLD - 1]);
      updated[lane][31:16] = add_step(old_estimate[lane][31:16], step_im[lane][HOLD - 1]);
    end
  end

  // memory requests
  mem_req_t [NUM_MEMS-1:0] request_next;
  logic [5:0] channel_read;
  logic [5:0] channel_write;

  always_comb begin
    request_next = '0;
    channel_read = '0;
    channel_write = '0;

    // received bins
    if (event_hit(running, period, slot, READ_RX)) begin
      for (int pair_half = 0; pair_half < 2; pair_half++) begin
        request_next[MEM_RX0 + 2 * bank + pair_half].en = 1'b1;
        request_next[MEM_RX0 + 2 * bank + pair_half].addr = event_bin(period, READ_RX);
      end
    end

    // decision spectra, once for the error products and once for the update
    if (event_hit(running, period, slot, READ_A_WK0)) begin
      request_next[MEM_WK0].en = 1'b1;
      request_next[MEM_WK0].addr = event_bin(period, READ_A_WK0);
    end
    if (event_hit(running, period, slot, READ_B_WK0)) begin
      request_next[MEM_WK0].en = 1'b1;
      request_next[MEM_WK0].addr = event_bin(period, READ_B_WK0);
    end
    if ((users == 2'd3) && event_hit(running, period, slot, READ_A_WK1)) begin
      request_next[MEM_WK1].en = 1'b1;
      request_next[MEM_WK1].addr = event_bin(period, READ_A_WK1);
    end
    if ((users == 2'd3) && event_hit(running, period, slot, READ_B_WK1)) begin
      request_next[MEM_WK1].en = 1'b1;
      request_next[MEM_WK1].addr = event_bin(period, READ_B_WK1);
    end

    // channel estimates: two reads of each bin
    for (int memory = 0; memory < 6; memory++) begin
      int read_a;
      int read_b;
      read_a = first_cycle(memory) - 4 - EARLY;
      read_b = PERIOD + HALF + first_cycle(memory) + HOLD;
      if ((memory / 2 < int'(users)) && event_hit(running, period, slot, read_a)) begin
        channel_read[memory] = 1'b1;
        request_next[MEM_CH0 + memory].en = 1'b1;
        request_next[MEM_CH0 + memory].addr = event_bin(period, read_a);
      end
      if ((memory / 2 < int'(users)) && event_hit(running, period, slot, read_b)) begin
        channel_read[memory] = 1'b1;
        request_next[MEM_CH0 + memory].en = 1'b1;
        request_next[MEM_CH0 + memory].addr = event_bin(period, read_b);
      end
    end

    // channel estimates: write-back, one element per lane result
    for (int memory = 0; memory < 6; memory++) begin
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (step_valid[lane][HOLD - 1] && (step_tag[lane][HOLD - 1].user == 2'(memory / 2))
              && (step_tag[lane][HOLD - 1].hydrophone == 2'(2 * (memory % 2) + half))) begin
            channel_write[memory] = 1'b1;
            request_next[MEM_CH0 + memory].en = 1'b1;
            request_next[MEM_CH0 + memory].we = 1'b1;
            request_next[MEM_CH0 + memory].addr = step_tag[lane][HOLD - 1].bin;
            request_next[MEM_CH0 + memory].wdata[32 * half +: 32] = updated[lane];
            request_next[MEM_CH0 + memory].wmask[half] = 1'b1;
          end
        end
      end
    end
  end

  logic [NUM_MEMS-1:0]     request_enable;
  mem_req_t [NUM_MEMS-1:0] request_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
    end else begin
      for (int memory = 0; memory < NUM_MEMS; memory++) begin
        request_enable[memory] <= request_next[memory].en;
      end
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= '0;
    end else begin
      request_held <= request_next;
    end
  end

  // en is the first field of a request
  for (genvar memory = 0; memory < NUM_MEMS; memory++) begin : g_request
    assign mem_req[memory] = {request_enable[memory], request_held[memory][$bits(mem_req_t)-2:0]};
  end

  // the schedule never puts a read and a write on one channel memory
  assert property (@(posedge clk) disable iff (!rst_n) (channel_read & channel_write) == '0);

endmodule
