module fde_slice_pass (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                inhibit,
  input  logic                scan_mode,
  input  logic                start,
  output logic                done,
  input  logic [1:0]          users,
  input  logic [3:0]          kp_shift,
  input  logic [3:0]          ki_shift,
  input  logic                training,
  input  logic                loop_freeze,
  input  logic                clear_loops,
  input  logic                buf_sel,
  input  logic [15:0]         peak_time,
  output fde_pkg::mem_req_t   wk0_req,
  output fde_pkg::mem_req_t   wk1_req,
  input  fde_pkg::mem_data_t  wk0_rdata,
  input  logic [31:0]         wk1_rdata
);

  import fde_pkg::*;

  // schedule
  // symbol n of user u enters the pipeline (stage 0) when the counter is at
  // index n + 2, slot u. the words of index n land in the capture registers
  // just in time: wk0 at stage 0 of user 0, wk1 at stage 0 of user 2.
  // write-backs leave from stage 3, so wk0 sees its read and its two writes
  // in three different slots, and wk1 its read, its write and the decision
  // copies likewise.
  localparam int LAST_INDEX = BLOCK_LEN + 5;

  logic       running;
  logic [9:0] index;
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic       finish;

  assign finish = running && (index == 10'(LAST_INDEX)) && (slot == 2'd1);

  // the phase loop reads the user of the next slot one cycle early
  always_comb begin
    slot_next = slot;
    if (start) begin
      slot_next = '0;
    end else if (running && !finish) begin
      slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      slot <= slot_next;
      if (inhibit) begin
        // BIST stops the slicer pass
        running <= 1'b0;
        index <= '0;
      end else if (start) begin
        running <= 1'b1;
        index <= '0;
      end else if (finish) begin
        running <= 1'b0;
      end else if (running && (slot == 2'd2)) begin
        index <= index + 10'd1;
      end
    end
  end

  // error normalization
  // eps = sat16(rnd(err << 14, bitlen(peak_time))) is a plain left shift by
  // 14 - bitlen for peaks below 2^14, and a rounded right shift by 1 or 2
  // above. both are set up once at start, off the per-symbol path.
  logic [3:0] error_left;
  logic       error_right;
  logic       error_right_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_left <= '0;
      error_right <= 1'b0;
      error_right_two <= 1'b0;
    end else if (start) begin
      error_right <= peak_time[15] || peak_time[14];
      error_right_two <= peak_time[15];
      error_left <= 4'd14;
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if (peak_time[bit_index]) begin
          error_left <= 4'(13 - bit_index);
        end
      end
    end
  end

  // gated clock of the pipeline
  logic clk_data;

  fde_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (running),
    .scan_mode (scan_mode),
    .gated_clk (clk_data)
  );

  // stage 0: phasor and sample
  logic        live_0;
  logic [8:0]  symbol_0;
  logic [8:0]  phasor_index;
  logic [15:0] cosine_0;
  logic [15:0] sine_0;
  logic [31:0] sample_0;
  logic [9:0]  symbol_index;

  assign symbol_index = index - 10'd2;
  assign live_0 = running && (index >= 10'd2) && (symbol_index < 10'(BLOCK_LEN)) && (slot < users);
  assign symbol_0 = symbol_index[8:0];


  fde_phasor_rom u_rom (
    .index  (phasor_index),
    .cosine (cosine_0),
    .sine   (sine_0)
  );

  always_comb begin
    case (slot)
      2'd0: sample_0 = wk0_rdata[31:0];
      2'd1: sample_0 = wk0_rdata[63:32];
      default: sample_0 = wk1_rdata;
    endcase
  end

  // stage tokens
  logic       live_1;
  logic       live_2;
  logic       live_3;
  logic       live_4;
  logic [1:0] user_1;
  logic [1:0] user_2;
  logic [1:0] user_3;
  logic [1:0] user_4;
  logic [8:0] symbol_1;
  logic [8:0] symbol_2;
  logic [8:0] symbol_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_1 <= 1'b0;
      live_2 <= 1'b0;
      live_3 <= 1'b0;
      live_4 <= 1'b0;
    end else begin
      live_1 <= live_0;
      live_2 <= live_1;
      live_3 <= live_2;
      live_4 <= live_3;
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      user_1 <= '0;
      user_2 <= '0;
      user_3 <= '0;
      user_4 <= '0;
      symbol_1 <= '0;
      symbol_2 <= '0;
      symbol_3 <= '0;
    end else begin
      user_1 <= slot;
      user_2 <= user_1;
      user_3 <= user_2;
      user_4 <= user_3;
      symbol_1 <= symbol_0;
      symbol_2 <= symbol_1;
      symbol_3 <= symbol_2;
    end
  end

  // stage 1: operands
  logic signed [15:0] cosine_1;
  logic signed [15:0] sine_1;
  logic signed [15:0] sample_re_1;
  logic signed [15:0] sample_im_1;
  logic signed [15:0] sine_sample_re_1;
  logic signed [15:0] sine_sample_im_1;
  logic signed [15:0] cosine_copy_1;
  logic signed [15:0] sine_copy_1;

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      cosine_1 <= '0;
      sine_1 <= '0;
      sample_re_1 <= '0;
      sample_im_1 <= '0;
    end else begin
      cosine_1 <= cosine_0;
      sine_1 <= sine_0;
      sample_re_1 <= sample_0[15:0];
      sample_im_1 <= sample_0[31:16];
    end
  end

  // operand copies
  // a second copy of the sample feeds the sine products, and a second copy
  // of the phasor the products of the imaginary part, so that each operand
  // bit feeds at most two of the eight products and no multiplier recoding
  // is shared. the copies are loaded for live symbols only, so that
  // synthesis does not merge them with the originals.
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      sine_sample_re_1 <= '0;
      sine_sample_im_1 <= '0;
      cosine_copy_1 <= '0;
      sine_copy_1 <= '0;
    end else if (live_0) begin
      sine_sample_re_1 <= sample_0[15:0];
      sine_sample_im_1 <= sample_0[31:16];
      cosine_copy_1 <= cosine_0;
      sine_copy_1 <= sine_0;
    end
  end

  // stage 2: s * conj(P) in partial products, the phasor split at bit 8
  // each product has its own register: a product and the sum of two do not
  // fit one cycle, and stage 3 has room for the four-way sum.
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  cosine_copy_low;
  logic signed [8:0]  sine_copy_low;
  logic signed [7:0]  cosine_copy_high;
  logic signed [7:0]  sine_copy_high;
  logic signed [15:0] cosine_2;
  logic signed [15:0] sine_2;
  logic signed [24:0] re_cosine_low_2;
  logic signed [24:0] im_sine_low_2;
  logic signed [24:0] im_cosine_low_2;
  logic signed [24:0] re_sine_low_2;
  logic signed [23:0] re_cosine_high_2;
  logic signed [23:0] im_sine_high_2;
  logic signed [23:0] im_cosine_high_2;
  logic signed [23:0] re_sine_high_2;

  assign cosine_low = {1'b0, cosine_1[7:0]};
  assign sine_low = {1'b0, sine_1[7:0]};
  assign cosine_high = cosine_1[15:8];
  assign sine_high = sine_1[15:8];
  assign cosine_copy_low = {1'b0, cosine_copy_1[7:0]};
  assign sine_copy_low = {1'b0, sine_copy_1[7:0]};
  assign cosine_copy_high = cosine_copy_1[15:8];
  assign sine_copy_high = sine_copy_1[15:8];

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      cosine_2 <= '0;
      sine_2 <= '0;
      re_cosine_low_2 <= '0;
      im_sine_low_2 <= '0;
      im_cosine_low_2 <= '0;
      re_sine_low_2 <= '0;
      re_cosine_high_2 <= '0;
      im_sine_high_2 <= '0;
      im_cosine_high_2 <= '0;
      re_sine_high_2 <= '0;
    end else begin
      cosine_2 <= cosine_1;
      sine_2 <= sine_1;
      re_cosine_low_2 <= 25'(sample_re_1 * cosine_low);
      im_sine_low_2 <= 25'(sine_sample_im_1 * sine_copy_low);
      im_cosine_low_2 <= 25'(sample_im_1 * cosine_copy_low);
      re_sine_low_2 <= 25'(sine_sample_re_1 * sine_low);
      re_cosine_high_2 <= 24'(sample_re_1 * cosine_high);
      im_sine_high_2 <= 24'(sine_sample_im_1 * sine_copy_high);
      im_cosine_high_2 <= 24'(sample_im_1 * cosine_copy_high);
      re_sine_high_2 <= 24'(sine_sample_re_1 * sine_high);
    end
  end

  // stage 3: q = rnd15(s * conj(P)), 18 bits, and the four rounded
  // write-back components rnd(+-c +- s, 3) that the reference symbol selects
  logic signed [17:0] q_re_3;
  logic signed [17:0] q_im_3;
  logic [15:0]        turn_difference_3;
  logic [15:0]        turn_sum_3;
  logic [15:0]        turn_negative_sum_3;
  logic [15:0]        turn_negative_difference_3;

  function automatic logic [15:0] round_eighth(input logic signed [17:0] value);
    return 16'((value + 18'sd4) >>> 3);
  endfunction

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      q_re_3 <= '0;
      q_im_3 <= '0;
      turn_difference_3 <= '0;
      turn_sum_3 <= '0;
      turn_negative_sum_3 <= '0;
      turn_negative_difference_3 <= '0;
    end else begin
      q_re_3 <= 18'((((34'(re_cosine_high_2) + 34'(im_sine_high_2)) <<< 8) + 34'(re_cosine_low_2) + 34'(im_sine_low_2) + 34'sd16384) >>> 15);
      q_im_3 <= 18'((((34'(im_cosine_high_2) - 34'(re_sine_high_2)) <<< 8) + 34'(im_cosine_low_2) - 34'(re_sine_low_2) + 34'sd16384) >>> 15);
      turn_difference_3 <= round_eighth(18'(cosine_2) - 18'(sine_2));
      turn_sum_3 <= round_eighth(18'(cosine_2) + 18'(sine_2));
      turn_negative_sum_3 <= round_eighth(-18'(cosine_2) - 18'(sine_2));
      turn_negative_difference_3 <= round_eighth(18'(sine_2) - 18'(cosine_2));
    end
  end

  // stage 3 logic: decision, reference symbol, phase error, write-back
  logic negative_i;
  logic negative_q;
  logic train_negative_i;
  logic train_negative_q;
  logic reference_negative_i;
  logic reference_negative_q;
  logic signed [18:0] phase_error;
  logic [31:0] write_back;
  logic train_step;

  assign negative_i = q_re_3[17];
  assign negative_q = q_im_3[17];
  assign reference_negative_i = training ? train_negative_i : negative_i;
  assign reference_negative_q = training ? train_negative_q : negative_q;

  // the sequences step for all three users in a training block, whatever U
  assign train_step = training && running && (index >= 10'd3) && (index - 10'd3 < 10'(BLOCK_LEN));

  fde_train_seq u_train (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clear      (clear_loops),
    .step       (train_step),
    .user       (slot),
    .negative_i (train_negative_i),
    .negative_q (train_negative_q)
  );

  always_comb begin
    logic signed [18:0] q_term;
    logic signed [18:0] i_term;

    q_term = reference_negative_i ? -19'(q_im_3) : 19'(q_im_3);
    i_term = reference_negative_q ? -19'(q_re_3) : 19'(q_re_3);
    phase_error = q_term - i_term;

    // wb = (rnd(aI c - aQ s, 3), rnd(aI s + aQ c, 3))
    case ({reference_negative_i, reference_negative_q})
      2'b00: write_back = {turn_sum_3, turn_difference_3};
      2'b01: write_back = {turn_negative_difference_3, turn_sum_3};
      2'b10: write_back = {turn_difference_3, turn_negative_sum_3};
      default: write_back = {turn_negative_sum_3, turn_negative_difference_3};
    endcase
  end

  // stage 4: error
  logic signed [18:0] phase_error_4;

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_4 <= '0;
    end else begin
      phase_error_4 <= phase_error;
    end
  end

  // stage 4 logic: normalized error, into the loop's gain terms
  logic [15:0] eps;

  function automatic logic [15:0] normalize(input logic signed [18:0] value, input logic [3:0] left, input logic right, input logic right_two);
    logic signed [32:0] shifted;
    logic signed [19:0] rounded;
    logic               overflow;
    if (right) begin
      rounded = right_two ? (20'(value) + 20'sd2) >>> 2 : (20'(value) + 20'sd1) >>> 1;
      overflow = (rounded[19:15] != {5{rounded[15]}});
      shifted = 33'(rounded);
    end else begin
      shifted = 33'(value) <<< left;
      overflow = (shifted[32:15] != {18{shifted[15]}});
    end
    if (overflow) begin
      return value[18] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  assign eps = normalize(phase_error_4, error_left, error_right, error_right_two);

  fde_phase_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .clear       (clear_loops),
    .next_user   (slot_next),
    .phase_index (phasor_index),
    .update      (live_4 && !loop_freeze),
    .update_user (user_4),
    .eps         (eps),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift)
  );

  // decision packing
  // user u's copy is loaded 3 + 2u cycles after its sixteenth decision, when
  // u more of its decisions have arrived, so its register keeps u extra ones.
  logic [31:0] pack_0;
  logic [33:0] pack_1;
  logic [35:0] pack_2;
  logic        pack_shift;

  assign pack_shift = running && (index >= 10'd3) && (slot < users);

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      pack_0 <= '0;
      pack_1 <= '0;
      pack_2 <= '0;
    end else if (pack_shift) begin
      case (slot)
        2'd0: pack_0 <= {negative_q, negative_i, pack_0[31:2]};
        2'd1: pack_1 <= {negative_q, negative_i, pack_1[33:2]};
        default: pack_2 <= {negative_q, negative_i, pack_2[35:2]};
      endcase
    end
  end

  // decision copies, at index n + 4 + u for the last symbol n of a group
  logic        copy;
  logic [1:0]  copy_user;
  logic [4:0]  copy_group;
  logic [31:0] copy_word;

  always_comb begin
    copy = 1'b0;
    copy_user = '0;
    copy_group = '0;
    copy_word = pack_0;
    for (int user = 0; user < 3; user++) begin
      logic [9:0] last_symbol;
      last_symbol = index - 10'(4 + user);
      if (running && (slot == 2'd0) && (index >= 10'(4 + user)) && (last_symbol < 10'(BLOCK_LEN)) && (last_symbol[3:0] == 4'hf) && (2'(user) < users)) begin
        copy = 1'b1;
        copy_user = 2'(user);
        copy_group = last_symbol[8:4];
      end
    end
    case (copy_user)
      2'd0: copy_word = pack_0;
      2'd1: copy_word = pack_1[31:0];
      default: copy_word = pack_2[31:0];
    endcase
  end

  // memory requests
  mem_req_t wk0_next;
  mem_req_t wk1_next;
  logic     wk0_read;
  logic     wk1_read;
  logic     write_wk0;
  logic     write_wk1;

  assign wk0_read = running && (slot == 2'd2) && (index < 10'(BLOCK_LEN));
  assign wk1_read = running && (slot == 2'd1) && (index >= 10'd1) && (index - 10'd1 < 10'(BLOCK_LEN)) && (users == 2'd3);
  assign write_wk0 = live_3 && (user_3 != 2'd2);
  assign write_wk1 = live_3 && (user_3 == 2'd2);

  always_comb begin
    wk0_next = '0;
    wk1_next = '0;
    if (wk0_read) begin
      wk0_next.en = 1'b1;
      wk0_next.addr = index[8:0];
    end
    if (write_wk0) begin
      wk0_next.en = 1'b1;
      wk0_next.we = 1'b1;
      wk0_next.addr = symbol_3;
      wk0_next.wdata = {write_back, write_back};
      wk0_next.wmask = user_3[0] ? 2'b10 : 2'b01;
    end
    if (wk1_read) begin
      wk1_next.en = 1'b1;
      wk1_next.addr = 9'(index - 10'd1);
    end
    if (write_wk1) begin
      wk1_next.en = 1'b1;
      wk1_next.we = 1'b1;
      wk1_next.addr = symbol_3;
      wk1_next.wdata = {32'd0, write_back};
      wk1_next.wmask = 2'b01;
    end
    if (copy) begin
      wk1_next.en = 1'b1;
      wk1_next.we = 1'b1;
      wk1_next.addr = {1'b0, buf_sel, copy_user, copy_group};
      wk1_next.wdata = {copy_word, 32'd0};
      wk1_next.wmask = 2'b10;
    end
  end

  // enables on the free clock, so that they fall when the pass ends
  logic     wk0_enable;
  logic     wk1_enable;
  mem_req_t wk0_held;
  mem_req_t wk1_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wk0_enable <= 1'b0;
      wk1_enable <= 1'b0;
    end else begin
      wk0_enable <= wk0_next.en;
      wk1_enable <= wk1_next.en;
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      wk0_held <= '0;
      wk1_held <= '0;
    end else begin
      wk0_held <= wk0_next;
      wk1_held <= wk1_next;
    end
  end

  always_comb begin
    wk0_req = wk0_held;
    wk0_req.en = wk0_enable;
    wk1_req = wk1_held;
    wk1_req.en = wk1_enable;
  end

  // each memory sees one access a slot
  assert property (@(posedge clk) disable iff (!rst_n) !(wk0_read && write_wk0));
  assert property (@(posedge clk) disable iff (!rst_n) !(wk1_read && write_wk1) && !(wk1_read && copy) && !(write_wk1 && copy));

endmodule
