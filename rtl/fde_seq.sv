module fde_seq
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inhibit,

  // block record from the framer
  input  logic                      blk_event,
  input  logic                      blk_bank,
  input  blk_cfg_t                  blk_cfg,
  input  logic                      blk_frame_err,
  input  logic                      blk_dropped,
  input  logic [3:0]                blk_age,
  output logic                      blk_accepted,

  // engine handshakes
  output logic                      xform_start,
  input  logic                      xform_done,
  output logic                      xform_inverse,
  output logic                      xform_pair,
  output logic [2:0]                xform_elements,
  input  logic [3:0]                xform_exponent,
  input  logic [15:0]               xform_peak,
  output logic                      solver_start,
  input  logic                      solver_done,
  output logic                      decide_start_slice,
  input  logic                      decide_done_slice,
  output logic                      decide_start_update,
  input  logic                      decide_done_update,

  // parameters of the block in process
  output logic                      bank,
  output logic [1:0]                users,
  output logic [15:0]               noise_var,
  output logic [3:0]                kp_shift,
  output logic [3:0]                ki_shift,
  output logic [3:0]                update_shift,
  output logic                      training,
  output logic                      loop_freeze,
  output logic                      clear_loops,
  output logic                      buf_sel,
  output logic [3:0]                exp_rx,
  output logic [3:0]                exp_time,
  output logic [15:0]               peak_time,
  output logic [3:0]                exp_dec,

  // memory arbiter
  input  mem_req_t [NUM_MEMS-1:0]   xform_req,
  input  mem_req_t [NUM_MEMS-1:0]   solver_req,
  input  mem_req_t [NUM_MEMS-1:0]   decide_req,
  input  mem_req_t [NUM_MEMS-1:0]   framer_req,
  input  mem_req_t [NUM_MEMS-1:0]   sym_req,
  output mem_req_t [NUM_MEMS-1:0]   slice_req,
  output logic [NUM_MEMS-1:0]       sym_gnt,
  output phase_t                    phase,

  // frame request to the formatter
  output logic                      frame_req,
  output logic                      frame_buf,
  output logic [1:0]                frame_users,
  output logic                      frame_err,
  output logic                      frame_zero,

  // status
  output logic                      busy,
  output logic                      mmse
);

  localparam int TIMERS = 2;
  localparam logic [15:0] SPACING_SATURATED = 16'hFFFF;
  localparam logic [15:0] RELEASE_BASE = 16'(LATENCY_CYCLES - ACCEPT_CYCLES - 1);
  localparam int PROCESS_LIMIT = 35990;

  // block in process
  logic       block_active;
  logic       block_marked;
  logic       have_previous;
  logic [7:0] trained_count;
  logic       engine_running;
  logic [8:0] clear_addr;

  // spacing
  logic [15:0] since_accept;
  logic        spacing_ok;
  logic        timer_free;
  logic        accept_now;
  logic        discard_now;
  logic        discard_mark;
  logic        need_clear;
  logic        block_err;
  logic        block_good;

  // release timers
  logic        timer_active [TIMERS];
  logic [15:0] timer_count [TIMERS];
  logic [1:0]  timer_users [TIMERS];
  logic        timer_err [TIMERS];
  logic        timer_zero [TIMERS];
  logic        timer_buf [TIMERS];
  logic        load_slot;

  // acceptance and spacing
  //
  // Spacing counts from the acceptance of the last byte, which lies blk_age
  // cycles before the event pulse.
  assign spacing_ok = ({1'b0, since_accept} >= (17'(MIN_SPACING) + 17'(blk_age)));
  assign timer_free = !timer_active[0] || !timer_active[1];
  assign accept_now = blk_event && !inhibit && spacing_ok && !block_active && timer_free;
  assign discard_now = blk_event && !inhibit && !accept_now;
  assign need_clear = have_previous && (blk_cfg.users != users);
  assign block_err = blk_frame_err || blk_dropped || discard_mark;
  assign block_good = !blk_frame_err;
  assign load_slot = timer_active[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_accept <= SPACING_SATURATED;
    end else if (accept_now) begin
      since_accept <= 16'(blk_age) + 16'd1;
    end else if (since_accept != SPACING_SATURATED) begin
      since_accept <= since_accept + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_accepted <= 1'b0;
      discard_mark <= 1'b0;
    end else begin
      blk_accepted <= accept_now;
      if (inhibit) begin
        discard_mark <= 1'b0;
      end else if (accept_now) begin
        discard_mark <= 1'b0;
      end else if (discard_now) begin
        discard_mark <= 1'b1;
      end
    end
  end

  // block parameters, held until the next accepted block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      users <= 2'd3;
      noise_var <= 16'd1;
      kp_shift <= '0;
      ki_shift <= '0;
      update_shift <= '0;
      training <= 1'b0;
      loop_freeze <= 1'b0;
      buf_sel <= 1'b1;
      block_marked <= 1'b0;
      have_previous <= 1'b0;
      trained_count <= '0;
    end else if (accept_now) begin
      bank <= blk_bank;
      users <= blk_cfg.users;
      noise_var <= blk_cfg.noise_var;
      kp_shift <= blk_cfg.kp_shift;
      ki_shift <= blk_cfg.ki_shift;
      update_shift <= blk_cfg.update_shift;
      loop_freeze <= blk_frame_err;
      buf_sel <= !buf_sel;
      block_marked <= blk_frame_err;
      have_previous <= 1'b1;
      // marked blocks count toward no training block
      if (need_clear) begin
        training <= block_good && (blk_cfg.train_blocks != 8'd0);
        trained_count <= 8'(block_good);
      end else begin
        training <= block_good && (trained_count < blk_cfg.train_blocks);
        if (block_good && (trained_count != 8'hFF)) begin
          trained_count <= trained_count + 8'd1;
        end
      end
    end
  end

  // phases
  logic bank_free;
  logic processing_end;

  assign bank_free = !framer_req[MEM_RX0 + 2 * bank].en && !framer_req[MEM_RX1 + 2 * bank].en;

  always_comb begin
    processing_end = 1'b0;
    case (phase)
      PH_FFT_DEC: processing_end = xform_done && block_marked;
      PH_UPDATE: processing_end = decide_done_update;
      default: processing_end = 1'b0;
    endcase
  end

  // next phase, so that the arbiter's selects can be registered with the phase
  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    if (inhibit) begin
      phase_next = PH_IDLE;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (accept_now) begin
            if (need_clear) begin
              phase_next = PH_CLEAR;
            end else begin
              phase_next = PH_FFT_RX;
            end
          end
        end
        PH_CLEAR: begin
          if (clear_addr == 9'd511) begin
            if (block_active || accept_now) begin
              phase_next = PH_FFT_RX;
            end else begin
              phase_next = PH_IDLE;
            end
          end
        end
        PH_FFT_RX: begin
          if ((engine_running || !bank_free) && xform_done) begin
            phase_next = PH_MMSE;
          end
        end
        PH_MMSE: begin
          if (solver_done) begin
            phase_next = PH_IFFT;
          end
        end
        PH_IFFT: begin
          if (xform_done) begin
            phase_next = PH_SLICE;
          end
        end
        PH_SLICE: begin
          if (decide_done_slice) begin
            phase_next = PH_FFT_DEC;
          end
        end
        PH_FFT_DEC: begin
          if (xform_done) begin
            if (block_marked) begin
              phase_next = PH_IDLE;
            end else begin
              phase_next = PH_UPDATE;
            end
          end
        end
        default: begin
          if (decide_done_update) begin
            phase_next = PH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_CLEAR;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      engine_running <= 1'b0;
      clear_addr <= '0;
      clear_loops <= 1'b1;
      mmse <= 1'b0;
      xform_start <= 1'b0;
      solver_start <= 1'b0;
      decide_start_slice <= 1'b0;
      decide_start_update <= 1'b0;
      exp_rx <= '0;
      exp_time <= '0;
      peak_time <= '0;
      exp_dec <= '0;
    end else if (inhibit) begin
      block_active <= 1'b0;
      engine_running <= 1'b0;
      clear_loops <= 1'b0;
      mmse <= 1'b0;
      xform_start <= 1'b0;
      solver_start <= 1'b0;
      decide_start_slice <= 1'b0;
      decide_start_update <= 1'b0;
    end else begin
      clear_loops <= 1'b0;
      xform_start <= 1'b0;
      solver_start <= 1'b0;
      decide_start_slice <= 1'b0;
      decide_start_update <= 1'b0;
      if (accept_now) begin
        block_active <= 1'b1;
      end else if (processing_end) begin
        block_active <= 1'b0;
      end
      case (phase)
        PH_IDLE: begin
          if (accept_now) begin
            clear_addr <= '0;
            if (need_clear) begin
              clear_loops <= 1'b1;
            end else begin
              engine_running <= 1'b0;
            end
          end
        end
        PH_CLEAR: begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511) begin
            if (block_active || accept_now) begin
              engine_running <= 1'b0;
            end
          end
        end
        PH_FFT_RX: begin
          // the framer may still be zero-filling the bank of a short block
          if (!engine_running && bank_free) begin
            engine_running <= 1'b1;
            xform_start <= 1'b1;
          end else if (xform_done) begin
            exp_rx <= xform_exponent;
            mmse <= 1'b1;
            solver_start <= 1'b1;
          end
        end
        PH_MMSE: begin
          if (solver_done) begin
            mmse <= 1'b0;
            xform_start <= 1'b1;
          end
        end
        PH_IFFT: begin
          if (xform_done) begin
            exp_time <= xform_exponent;
            peak_time <= xform_peak;
            decide_start_slice <= 1'b1;
          end
        end
        PH_SLICE: begin
          if (decide_done_slice) begin
            xform_start <= 1'b1;
          end
        end
        PH_FFT_DEC: begin
          if (xform_done) begin
            exp_dec <= xform_exponent;
            if (!block_marked) begin
              decide_start_update <= 1'b1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // transform parameters of the phase
  always_comb begin
    xform_inverse = (phase == PH_IFFT);
    xform_pair = (phase != PH_FFT_RX);
    xform_elements = (phase == PH_FFT_RX) ? 3'd4 : {1'b0, users};
  end

  // release timers
  //
  // A timer loaded at the acceptance edge with RELEASE_BASE - age reaches
  // zero at the release edge, acceptance + LATENCY_CYCLES - ACCEPT_CYCLES.
  logic [TIMERS-1:0] timer_due;

  always_comb begin
    for (int i = 0; i < TIMERS; i++) begin
      timer_due[i] = timer_active[i] && (timer_count[i] == 16'(FRAME_LEAD + 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TIMERS; i++) begin
        timer_active[i] <= 1'b0;
        timer_count[i] <= '0;
        timer_users[i] <= '0;
        timer_err[i] <= 1'b0;
        timer_zero[i] <= 1'b0;
        timer_buf[i] <= 1'b0;
      end
    end else if (inhibit) begin
      for (int i = 0; i < TIMERS; i++) begin
        timer_active[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < TIMERS; i++) begin
        if (accept_now && (int'(load_slot) == i)) begin
          timer_active[i] <= 1'b1;
          timer_count[i] <= RELEASE_BASE - 16'(blk_age);
          timer_users[i] <= blk_cfg.users;
          timer_err[i] <= block_err;
          timer_zero[i] <= blk_frame_err;
          timer_buf[i] <= !buf_sel;
        end else if (timer_active[i]) begin
          timer_count[i] <= timer_count[i] - 16'd1;
          if (timer_due[i]) begin
            timer_active[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req <= 1'b0;
      frame_buf <= 1'b0;
      frame_users <= '0;
      frame_err <= 1'b0;
      frame_zero <= 1'b0;
    end else begin
      frame_req <= 1'b0;
      for (int i = 0; i < TIMERS; i++) begin
        if (timer_due[i] && !inhibit) begin
          frame_req <= 1'b1;
          frame_buf <= timer_buf[i];
          frame_users <= timer_users[i];
          frame_err <= timer_err[i];
          frame_zero <= timer_zero[i];
        end
      end
    end
  end

  // memory arbiter: the phase's engine, then the framer, then the formatter
  //
  // Each requester is wired only to the memories that it can use, so that
  // no multiplexer input is left that only a constant drives.
  localparam logic [NUM_MEMS-1:0] RX_MEMS = 12'h00F;
  localparam logic [NUM_MEMS-1:0] CH_MEMS = 12'h3F0;
  localparam logic [NUM_MEMS-1:0] WK_MEMS = 12'hC00;
  localparam logic [NUM_MEMS-1:0] XFORM_MEMS = RX_MEMS | WK_MEMS;
  localparam logic [NUM_MEMS-1:0] SYM_MEMS = 12'h800;

  mem_req_t clear_write;
  logic [NUM_MEMS-1:0] engine_gnt;
  logic [NUM_MEMS-1:0] framer_gnt;
  logic [NUM_MEMS-1:0] engine_stray;

  always_comb begin
    clear_write = '0;
    clear_write.en = 1'b1;
    clear_write.we = 1'b1;
    clear_write.addr = clear_addr;
    clear_write.wmask = 2'b11;
  end

  for (genvar m = 0; m < NUM_MEMS; m++) begin : gen_arbiter
    mem_req_t engine_req;
    logic select_clear;
    logic select_xform;
    logic select_solver;
    logic select_decide;

    // The engine selects are decoded from the next phase and held in flops
    // of each memory, placed by its slice. A decode of the phase register
    // drove all twelve slices through a buffer tree of seven levels. The
    // keep stops synthesis from merging the twelve equal copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_clear <= CH_MEMS[m];
        select_xform <= 1'b0;
        select_solver <= 1'b0;
        select_decide <= 1'b0;
      end else begin
        select_clear <= CH_MEMS[m] && (phase_next == PH_CLEAR);
        select_xform <= XFORM_MEMS[m] && ((phase_next == PH_FFT_RX) || (phase_next == PH_IFFT) || (phase_next == PH_FFT_DEC));
        select_solver <= (phase_next == PH_MMSE);
        select_decide <= (phase_next == PH_SLICE) || (phase_next == PH_UPDATE);
      end
    end

    // one-hot selects, so an and-or in place of a priority chain
    assign engine_req = ({$bits(mem_req_t){select_clear}} & clear_write)
                      | ({$bits(mem_req_t){select_xform}} & xform_req[m])
                      | ({$bits(mem_req_t){select_solver}} & solver_req[m])
                      | ({$bits(mem_req_t){select_decide}} & decide_req[m]);

    assert property (@(posedge clk) disable iff (!rst_n) (3'(select_clear) + 3'(select_xform) + 3'(select_solver) + 3'(select_decide) <= 3'd1));

    assign engine_gnt[m] = engine_req.en;
    assign framer_gnt[m] = RX_MEMS[m] && !engine_req.en && framer_req[m].en;
    assign sym_gnt[m] = SYM_MEMS[m] && !engine_req.en && sym_req[m].en;
    assign slice_req[m] = framer_gnt[m] ? framer_req[m] : (sym_gnt[m] ? sym_req[m] : engine_req);

    // a request that the arbiter never serves is a fault of its requester
    assign engine_stray[m] = (xform_req[m].en && (((phase != PH_FFT_RX) && (phase != PH_IFFT) && (phase != PH_FFT_DEC)) || !XFORM_MEMS[m]))
                          || (framer_req[m].en && !RX_MEMS[m])
                          || (sym_req[m].en && !SYM_MEMS[m])
                          || (solver_req[m].en && (phase != PH_MMSE))
                          || (decide_req[m].en && (phase != PH_SLICE) && (phase != PH_UPDATE));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(engine_gnt[m] && framer_gnt[m]) && !(engine_gnt[m] && sym_gnt[m]) && !(framer_gnt[m] && sym_gnt[m]));
    assert property (@(posedge clk) disable iff (!rst_n) !framer_req[m].en || framer_gnt[m]);
    assert property (@(posedge clk) disable iff (!rst_n) inhibit || !engine_stray[m]);
  end

  // status pins come straight from flops
  assign busy = block_active;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !processing_end || (since_accept <= 16'(PROCESS_LIMIT)));
  assert property (@(posedge clk) disable iff (!rst_n) !(blk_event && spacing_ok && !inhibit) || (!block_active && timer_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(timer_due[0] && timer_due[1]));

endmodule
