`timescale 1ps/1ps

module tb_seq;

  import fde_pkg::*;

  localparam int PERIOD = 8695;
  localparam int RELEASE_TO_REQUEST = LATENCY_CYCLES - ACCEPT_CYCLES - FRAME_LEAD;

  logic clk;
  logic rst_n;
  logic inhibit;
  logic blk_event;
  logic blk_bank;
  blk_cfg_t blk_cfg;
  logic blk_frame_err;
  logic blk_dropped;
  logic [3:0] blk_age;
  logic blk_accepted;
  logic xform_start;
  logic xform_done;
  logic xform_inverse;
  logic xform_pair;
  logic [2:0] xform_elements;
  logic [3:0] xform_exponent;
  logic [15:0] xform_peak;
  logic solver_start;
  logic solver_done;
  logic decide_start_slice;
  logic decide_done_slice;
  logic decide_start_update;
  logic decide_done_update;
  logic bank;
  logic [1:0] users;
  logic [15:0] noise_var;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [3:0] update_shift;
  logic training;
  logic loop_freeze;
  logic clear_loops;
  logic buf_sel;
  logic [3:0] exp_rx;
  logic [3:0] exp_time;
  logic [15:0] peak_time;
  logic [3:0] exp_dec;
  mem_req_t [NUM_MEMS-1:0] xform_req;
  mem_req_t [NUM_MEMS-1:0] solver_req;
  mem_req_t [NUM_MEMS-1:0] decide_req;
  mem_req_t [NUM_MEMS-1:0] framer_req;
  mem_req_t [NUM_MEMS-1:0] sym_req;
  mem_req_t [NUM_MEMS-1:0] slice_req;
  logic [NUM_MEMS-1:0] sym_gnt;
  phase_t phase;
  logic frame_req;
  logic frame_buf;
  logic [1:0] frame_users;
  logic frame_err;
  logic frame_zero;
  logic busy;
  logic mmse;

  fde_seq dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // engine models: done a fixed time after start
  int stretch;
  int duration [phase_t];
  int engine_left;
  phase_t engine_phase;
  int engine_cycle;

  always @(posedge clk) begin
    #1;
    xform_done = 1'b0;
    solver_done = 1'b0;
    decide_done_slice = 1'b0;
    decide_done_update = 1'b0;
    xform_req = '0;
    if (xform_start || solver_start || decide_start_slice || decide_start_update) begin
      engine_phase = phase;
      engine_left = duration[phase];
      engine_cycle = 0;
    end
    if (engine_left > 0) begin
      engine_cycle++;
      // the inverse transform holds wk1 for its first 100 cycles
      if ((engine_phase == PH_IFFT) && (engine_cycle <= 100)) begin
        xform_req[MEM_WK1].en = 1'b1;
        xform_req[MEM_WK1].addr = 9'(engine_cycle);
      end
      if ((engine_phase == PH_FFT_RX) && (engine_cycle <= 100)) begin
        xform_req[MEM_RX0 + 2 * int'(bank)].en = 1'b1;
        xform_req[MEM_RX0 + 2 * int'(bank)].addr = 9'(engine_cycle);
      end
      engine_left--;
      if (engine_left == 0) begin
        case (engine_phase)
          PH_MMSE: solver_done = 1'b1;
          PH_SLICE: decide_done_slice = 1'b1;
          PH_UPDATE: decide_done_update = 1'b1;
          default: xform_done = 1'b1;
        endcase
        xform_exponent = 4'(int'(engine_phase) + 3);
        xform_peak = 16'(1000 * int'(engine_phase));
      end
    end
  end

  // expected frames and checks
  typedef struct {
    int   request_edge;
    logic buffer;
    int   users;
    logic err;
    logic zero;
  } frame_t;

  frame_t frames [$];
  int edges;
  int errors;
  int frames_seen;
  int event_edge;
  int accept_count;
  int wait_request_until;
  int xform_start_edge;
  int clear_writes;
  int last_accept;
  int block_cycles;
  int longest_block;
  int sym_grants;
  int sym_refusals;
  phase_t last_phase;
  phase_t phase_history [$];
  phase_t completed_history [$];
  logic last_block_active;
  logic busy_model;
  logic mmse_model;

  // every reader looks after the edge count has moved
  always @(posedge clk) begin
    edges++;
  end

  always @(posedge clk) begin
    #2;

    // formatter request: always present, served only when the engine is idle
    sym_req = '0;
    sym_req[MEM_WK1].en = 1'b1;
    sym_req[MEM_WK1].addr = 9'h1FF;

    // the framer still zero-fills the bank of the last event
    framer_req = '0;
    if (edges < wait_request_until) begin
      framer_req[MEM_RX0 + 2 * int'(blk_bank)].en = 1'b1;
      framer_req[MEM_RX0 + 2 * int'(blk_bank)].we = 1'b1;
    end
  end

  always @(posedge clk) begin
    #3;
    if (rst_n) begin
      if (frame_req) begin
        frames_seen++;
        if (frames.size() == 0) begin
          $display("ERROR: unexpected frame request at edge %0d", edges);
          errors++;
        end else begin
          frame_t f;
          f = frames.pop_front();
          if ((edges != f.request_edge) || (frame_buf !== f.buffer) || (frame_users !== 2'(f.users))
              || (frame_err !== f.err) || (frame_zero !== f.zero)) begin
            $display("ERROR: frame at edge %0d buf=%0d users=%0d err=%0d zero=%0d, expected edge %0d buf=%0d users=%0d err=%0d zero=%0d",
                     edges, frame_buf, frame_users, frame_err, frame_zero, f.request_edge, f.buffer, f.users, f.err, f.zero);
            errors++;
          end else begin
            $display("frame at edge %0d: buf=%0d users=%0d err=%0d zero=%0d", edges, frame_buf, frame_users, frame_err, frame_zero);
          end
        end
      end

      if (blk_accepted) begin
        completed_history = phase_history;
        phase_history.delete();
      end
      if (phase != last_phase) begin
        phase_history.push_back(phase);
      end
      if ((phase == PH_CLEAR) && slice_req[MEM_CH3].en && slice_req[MEM_CH3].we && (slice_req[MEM_CH3].wdata == 0)) begin
        clear_writes++;
      end
      if (xform_start && (phase == PH_FFT_RX)) begin
        xform_start_edge = edges;
        if (edges <= wait_request_until) begin
          $display("ERROR: transform started while the framer still wrote the bank");
          errors++;
        end
      end

      // arbiter: the engine first, then the formatter
      if (xform_req[MEM_WK1].en) begin
        if (sym_gnt[MEM_WK1] || (slice_req[MEM_WK1] !== xform_req[MEM_WK1])) begin
          $display("ERROR: edge %0d: wk1 not given to the transform", edges);
          errors++;
        end
        sym_refusals++;
      end else if ((phase == PH_IDLE) || (phase == PH_FFT_RX)) begin
        if (!sym_gnt[MEM_WK1] || (slice_req[MEM_WK1].addr !== 9'h1FF)) begin
          $display("ERROR: edge %0d: formatter not served on an idle wk1", edges);
          errors++;
        end
        sym_grants++;
      end

      // status pins: busy from the acceptance edge to the edge after the
      // last done, mmse from the solver's start to the edge after its done
      if (blk_accepted) begin
        busy_model = 1'b1;
      end
      if (solver_start) begin
        mmse_model = 1'b1;
      end
      if ((busy !== busy_model) || (mmse !== mmse_model)) begin
        $display("ERROR: edge %0d: busy=%0d mmse=%0d, expected %0d %0d", edges, busy, mmse, busy_model, mmse_model);
        errors++;
      end
      if (decide_done_update || (xform_done && (phase == PH_FFT_DEC) && loop_freeze)) begin
        busy_model = 1'b0;
      end
      if (solver_done) begin
        mmse_model = 1'b0;
      end
    end
    if (last_block_active && !dut.block_active) begin
      block_cycles = edges - 1 - last_accept;
      if (block_cycles > longest_block) begin
        longest_block = block_cycles;
      end
    end
    last_phase = phase;
    last_block_active = dut.block_active;
  end

  // a block event whose last byte was accepted at edge accept_edge
  task automatic send_event(input string name, input int accept_edge, input int age, input int block_users,
                            input logic frame_err_in, input logic dropped, input int train,
                            input logic expect_accept, input logic expect_err, input logic expect_training);
    frame_t f;
    while (edges < accept_edge + age) begin
      @(posedge clk);
      #1;
    end
    blk_event = 1'b1;
    blk_bank = 1'(accept_count);
    blk_age = 4'(age);
    blk_cfg.users = 2'(block_users);
    blk_cfg.noise_var = 16'd77;
    blk_cfg.kp_shift = 4'd4;
    blk_cfg.ki_shift = 4'd9;
    blk_cfg.update_shift = 4'd3;
    blk_cfg.train_blocks = 8'(train);
    blk_frame_err = frame_err_in;
    blk_dropped = dropped;
    event_edge = edges;
    @(posedge clk);
    #1;
    blk_event = 1'b0;
    if (blk_accepted !== expect_accept) begin
      $display("ERROR: %s: accepted=%0d, expected %0d", name, blk_accepted, expect_accept);
      errors++;
    end
    if (expect_accept) begin
      f.request_edge = accept_edge + RELEASE_TO_REQUEST;
      f.buffer = 1'(accept_count);
      f.users = block_users;
      f.err = expect_err;
      f.zero = frame_err_in;
      frames.push_back(f);
      accept_count++;
      last_accept = accept_edge;
      @(posedge clk);
      #1;
      if ((training !== expect_training) || (loop_freeze !== frame_err_in) || (users !== 2'(block_users))) begin
        $display("ERROR: %s: training=%0d loop_freeze=%0d users=%0d", name, training, loop_freeze, users);
        errors++;
      end
    end
    $display("%s: event at edge %0d, age %0d, accepted=%0d", name, event_edge, age, expect_accept);
  endtask

  // the phases of the last block, in order
  task automatic check_phases(input string name, input logic cleared, input logic marked, input logic live);
    phase_t expected_order [$];
    phase_t seen [$];
    seen = live ? phase_history : completed_history;
    if (cleared) begin
      expected_order.push_back(PH_CLEAR);
    end
    expected_order.push_back(PH_FFT_RX);
    expected_order.push_back(PH_MMSE);
    expected_order.push_back(PH_IFFT);
    expected_order.push_back(PH_SLICE);
    expected_order.push_back(PH_FFT_DEC);
    if (!marked) begin
      expected_order.push_back(PH_UPDATE);
    end
    expected_order.push_back(PH_IDLE);
    if (seen != expected_order) begin
      $display("ERROR: %s: phases %p, expected %p", name, seen, expected_order);
      errors++;
    end
  endtask

  int a1;
  int a2;
  int a4;
  int a5;
  int a6;

  initial begin
    errors = 0;
    edges = 0;
    frames_seen = 0;
    accept_count = 0;
    clear_writes = 0;
    longest_block = 0;
    last_accept = 0;
    sym_grants = 0;
    sym_refusals = 0;
    wait_request_until = 0;
    last_phase = PH_IDLE;
    last_block_active = 1'b0;
    busy_model = 1'b0;
    mmse_model = 1'b0;
    engine_left = 0;
    if (!$value$plusargs("stretch=%d", stretch)) begin
      stretch = 0;
    end
    duration[PH_FFT_RX] = 5200;
    duration[PH_MMSE] = 9300 + stretch;
    duration[PH_IFFT] = 5200;
    duration[PH_SLICE] = 1600;
    duration[PH_FFT_DEC] = 5200;
    duration[PH_UPDATE] = 6200;
    inhibit = 1'b0;
    blk_event = 1'b0;
    blk_bank = 1'b0;
    blk_cfg = '0;
    blk_frame_err = 1'b0;
    blk_dropped = 1'b0;
    blk_age = '0;
    solver_req = '0;
    decide_req = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // clear after reset
    repeat (600) @(posedge clk);
    if (clear_writes != 512) begin
      $display("ERROR: %0d clear writes after reset, expected 512", clear_writes);
      errors++;
    end
    phase_history.delete();
    clear_writes = 0;

    // spacing exactly 35,999 is accepted, 35,998 is discarded
    a1 = 1000;
    send_event("first", a1, 1, 3, 1'b0, 1'b0, 2, 1'b1, 1'b0, 1'b1);
    a2 = a1 + MIN_SPACING;
    send_event("spacing 35,999", a2, 3, 3, 1'b0, 1'b0, 2, 1'b1, 1'b0, 1'b1);
    check_phases("first", 1'b0, 1'b0, 1'b0);
    send_event("spacing 35,998", a2 + MIN_SPACING - 1, 2, 3, 1'b0, 1'b0, 2, 1'b0, 1'b0, 1'b0);

    // the discard marks the next processed block, whose bank is still being zero-filled
    a4 = a2 + 36500;
    wait_request_until = a4 + 1 + 200;
    send_event("after discard", a4, 1, 3, 1'b0, 1'b0, 2, 1'b1, 1'b1, 1'b0);
    check_phases("spacing 35,999", 1'b0, 1'b0, 1'b0);

    // a marked block with a new user count: clear first, no update
    a5 = a4 + 37000;
    send_event("marked, U 2", a5, 2, 2, 1'b1, 1'b0, 2, 1'b1, 1'b1, 1'b0);
    check_phases("after discard", 1'b0, 1'b0, 1'b0);
    if (xform_start_edge <= wait_request_until) begin
      $display("ERROR: bank wait not seen");
      errors++;
    end

    // training restarts after the clear; the marked block counts toward nothing
    a6 = a5 + 36000;
    send_event("dropped packet", a6, 1, 2, 1'b0, 1'b1, 2, 1'b1, 1'b1, 1'b1);
    check_phases("marked, U 2", 1'b1, 1'b1, 1'b0);
    if (clear_writes != 512) begin
      $display("ERROR: %0d clear writes at the change of U", clear_writes);
      errors++;
    end
    send_event("second training", a6 + 36000, 1, 2, 1'b0, 1'b0, 2, 1'b1, 1'b0, 1'b1);
    check_phases("dropped packet", 1'b0, 1'b0, 1'b0);
    send_event("trained", a6 + 72000, 1, 2, 1'b0, 1'b0, 2, 1'b1, 1'b0, 1'b0);
    check_phases("second training", 1'b0, 1'b0, 1'b0);
    repeat (45000) @(posedge clk);
    check_phases("trained", 1'b0, 1'b0, 1'b1);

    if (frames.size() != 0) begin
      $display("ERROR: %0d frames never requested", frames.size());
      errors++;
    end
    $display("seq: %0d frames, longest block %0d cycles from acceptance, formatter served %0d cycles and refused %0d, %0d errors",
             frames_seen, longest_block, sym_grants, sym_refusals, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
