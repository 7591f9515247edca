module fde_core
  import fde_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic       smp_valid,
  input  logic [7:0] smp_data,
  output logic       sym_clk,
  output logic       sym_valid,
  output logic       sym_start,
  output logic       sym_err,
  output logic [7:0] sym_data,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  input  logic       bist_mode,
  output logic [3:0] scan_out,
  output logic       bist_done,
  output logic       bist_fail
);

  // clocks and resets
  logic smp_domain_clk;
  logic smp_rst_n;
  logic core_rst_n;
  logic bist_mode_sync;

  fde_clock_mux u_smp_clock_mux (
    .smp_clk(smp_clk),
    .core_clk(core_clk),
    .scan_mode(scan_mode),
    .clk_out(smp_domain_clk)
  );

  fde_reset_sync u_smp_reset_sync (
    .clk(smp_domain_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(smp_rst_n)
  );

  fde_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  fde_sync #(
    .WIDTH(1)
  ) u_bist_mode_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(bist_mode),
    .q(bist_mode_sync)
  );

  // sample receiver and framer
  logic       fifo_valid;
  logic [7:0] fifo_byte;
  logic       fifo_sop;
  logic       fifo_ovf;
  logic       fifo_eop;
  logic       fifo_read;
  logic       blk_event;
  logic       blk_bank;
  blk_cfg_t   blk_cfg;
  logic       blk_frame_err;
  logic       blk_dropped;
  logic [3:0] blk_age;
  logic       blk_accepted;

  mem_req_t  [NUM_MEMS-1:0] framer_req;
  mem_req_t  [NUM_MEMS-1:0] xform_req;
  mem_req_t  [NUM_MEMS-1:0] solver_req;
  mem_req_t  [NUM_MEMS-1:0] decide_req;
  mem_req_t  [NUM_MEMS-1:0] sym_req;
  mem_req_t  [NUM_MEMS-1:0] slice_req;
  logic      [NUM_MEMS-1:0] sym_gnt;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;

  fde_smp_rx u_smp_rx (
    .smp_clk(smp_domain_clk),
    .smp_rst_n(smp_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_byte(fifo_byte),
    .fifo_sop(fifo_sop),
    .fifo_ovf(fifo_ovf),
    .fifo_eop(fifo_eop),
    .fifo_read(fifo_read)
  );

  fde_framer u_framer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .fifo_valid(fifo_valid),
    .fifo_byte(fifo_byte),
    .fifo_sop(fifo_sop),
    .fifo_ovf(fifo_ovf),
    .fifo_eop(fifo_eop),
    .fifo_read(fifo_read),
    .mem_req(framer_req),
    .blk_event(blk_event),
    .blk_bank(blk_bank),
    .blk_cfg(blk_cfg),
    .blk_frame_err(blk_frame_err),
    .blk_dropped(blk_dropped),
    .blk_age(blk_age),
    .blk_accepted(blk_accepted)
  );

  // sequencer
  phase_t      phase;
  logic        xform_start;
  logic        xform_done;
  logic        xform_inverse;
  logic        xform_pair;
  logic [2:0]  xform_elements;
  logic [3:0]  xform_exponent;
  logic [15:0] xform_peak;
  logic        solver_start;
  logic        solver_done;
  logic        decide_start_slice;
  logic        decide_done_slice;
  logic        decide_start_update;
  logic        decide_done_update;
  logic        bank;
  logic [1:0]  users;
  logic [15:0] noise_var;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  update_shift;
  logic        training;
  logic        loop_freeze;
  logic        clear_loops;
  logic        buf_sel;
  logic [3:0]  exp_rx;
  logic [15:0] peak_time;
  logic [3:0]  exp_dec;
  logic        frame_req;
  logic        frame_buf;
  logic [1:0]  frame_users;
  logic        frame_err;
  logic        frame_zero;
  logic        busy;
  logic        mmse;

  fde_seq u_seq (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .blk_event(blk_event),
    .blk_bank(blk_bank),
    .blk_cfg(blk_cfg),
    .blk_frame_err(blk_frame_err),
    .blk_dropped(blk_dropped),
    .blk_age(blk_age),
    .blk_accepted(blk_accepted),
    .xform_start(xform_start),
    .xform_done(xform_done),
    .xform_inverse(xform_inverse),
    .xform_pair(xform_pair),
    .xform_elements(xform_elements),
    .xform_exponent(xform_exponent),
    .xform_peak(xform_peak),
    .solver_start(solver_start),
    .solver_done(solver_done),
    .decide_start_slice(decide_start_slice),
    .decide_done_slice(decide_done_slice),
    .decide_start_update(decide_start_update),
    .decide_done_update(decide_done_update),
    .bank(bank),
    .users(users),
    .noise_var(noise_var),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .update_shift(update_shift),
    .training(training),
    .loop_freeze(loop_freeze),
    .clear_loops(clear_loops),
    .buf_sel(buf_sel),
    .exp_rx(exp_rx),
    .exp_time(),
    .peak_time(peak_time),
    .exp_dec(exp_dec),
    .xform_req(xform_req),
    .solver_req(solver_req),
    .decide_req(decide_req),
    .framer_req(framer_req),
    .sym_req(sym_req),
    .slice_req(slice_req),
    .sym_gnt(sym_gnt),
    .phase(phase),
    .frame_req(frame_req),
    .frame_buf(frame_buf),
    .frame_users(frame_users),
    .frame_err(frame_err),
    .frame_zero(frame_zero),
    .busy(busy),
    .mmse(mmse)
  );

  // phase engines
  lane_in_t  [LANES-1:0] xform_lane_in;
  lane_in_t  [LANES-1:0] solver_lane_in;
  lane_in_t  [LANES-1:0] decide_lane_in;
  lane_in_t  [LANES-1:0] lane_in;
  lane_out_t [LANES-1:0] lane_out;

  fde_xform #(
    .LANES(LANES)
  ) u_xform (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .scan_mode(scan_mode),
    .start(xform_start),
    .done(xform_done),
    .inverse(xform_inverse),
    .pair(xform_pair),
    .bank(bank),
    .elements(xform_elements),
    .exponent(xform_exponent),
    .peak(xform_peak),
    .mem_req(xform_req),
    .mem_rdata(mem_rdata),
    .lane_in(xform_lane_in),
    .lane_out(lane_out)
  );

  fde_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .scan_mode(scan_mode),
    .start(solver_start),
    .done(solver_done),
    .bank(bank),
    .users(users),
    .noise_var(noise_var),
    .exp_rx(exp_rx),
    .mem_req(solver_req),
    .mem_rdata(mem_rdata),
    .lane_in(solver_lane_in),
    .lane_out(lane_out)
  );

  fde_decide #(
    .LANES(LANES)
  ) u_decide (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .scan_mode(scan_mode),
    .start_slice(decide_start_slice),
    .done_slice(decide_done_slice),
    .start_update(decide_start_update),
    .done_update(decide_done_update),
    .bank(bank),
    .users(users),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .update_shift(update_shift),
    .training(training),
    .loop_freeze(loop_freeze),
    .clear_loops(clear_loops),
    .buf_sel(buf_sel),
    .exp_rx(exp_rx),
    .peak_time(peak_time),
    .exp_dec(exp_dec),
    .mem_req(decide_req),
    .mem_rdata(mem_rdata),
    .lane_in(decide_lane_in),
    .lane_out(lane_out)
  );

  // lanes, driven by the engine of the phase
  always_comb begin
    case (phase)
      PH_FFT_RX, PH_IFFT, PH_FFT_DEC: lane_in = xform_lane_in;
      PH_MMSE: lane_in = solver_lane_in;
      PH_UPDATE: lane_in = decide_lane_in;
      default: lane_in = '0;
    endcase
  end

  fde_lane u_lane [LANES-1:0] (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .lane_in(lane_in),
    .lane_out(lane_out)
  );

  // formatter
  fde_sym_tx u_sym_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .inhibit(bist_mode_sync),
    .frame_req(frame_req),
    .frame_buf(frame_buf),
    .frame_users(frame_users),
    .frame_err(frame_err),
    .frame_zero(frame_zero),
    .mem_req(sym_req),
    .mem_gnt(sym_gnt),
    .mem_rdata(mem_rdata),
    .sym_clk(sym_clk),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .sym_err(sym_err),
    .sym_data(sym_data)
  );

  // memory bist
  logic                bist_en;
  logic                bist_we;
  logic                bist_re;
  logic [8:0]          bist_addr;
  logic [1:0]          bist_data;
  logic                bist_check;
  logic [1:0]          bist_expect;
  logic [NUM_MEMS-1:0] slice_error;
  logic                mbist_done;
  logic                mbist_fail;

  fde_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode_sync),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .slice_error(slice_error),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail)
  );

  // memory slices
  fde_sram_slice u_sram_rx0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_RX0]),
    .rdata(mem_rdata[MEM_RX0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_RX0])
  );

  fde_sram_slice u_sram_rx1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_RX1]),
    .rdata(mem_rdata[MEM_RX1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_RX1])
  );

  fde_sram_slice u_sram_rx2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_RX2]),
    .rdata(mem_rdata[MEM_RX2]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_RX2])
  );

  fde_sram_slice u_sram_rx3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_RX3]),
    .rdata(mem_rdata[MEM_RX3]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_RX3])
  );

  fde_sram_slice u_sram_ch0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH0]),
    .rdata(mem_rdata[MEM_CH0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH0])
  );

  fde_sram_slice u_sram_ch1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH1]),
    .rdata(mem_rdata[MEM_CH1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH1])
  );

  fde_sram_slice u_sram_ch2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH2]),
    .rdata(mem_rdata[MEM_CH2]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH2])
  );

  fde_sram_slice u_sram_ch3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH3]),
    .rdata(mem_rdata[MEM_CH3]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH3])
  );

  fde_sram_slice u_sram_ch4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH4]),
    .rdata(mem_rdata[MEM_CH4]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH4])
  );

  fde_sram_slice u_sram_ch5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_CH5]),
    .rdata(mem_rdata[MEM_CH5]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_CH5])
  );

  fde_sram_slice u_sram_wk0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_WK0]),
    .rdata(mem_rdata[MEM_WK0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_WK0])
  );

  fde_sram_slice u_sram_wk1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(slice_req[MEM_WK1]),
    .rdata(mem_rdata[MEM_WK1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(slice_error[MEM_WK1])
  );

  // status pins
  // every input of this mux is a register and its select is static, so the
  // pins follow the internal events by exactly the one cycle that the
  // specification gives.
  assign bist_done = bist_mode_sync ? mbist_done : busy;
  assign bist_fail = bist_mode_sync ? mbist_fail : mmse;

  // scan chains are stitched in the layout flow, which also connects scan_in and scan_en
  assign scan_out = '0;

endmodule
