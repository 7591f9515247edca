`timescale 1ns / 1ps

module fde_tb;

  // case file limits
  localparam int STIM_WORDS = 1 << 21;
  localparam int EXP_WORDS = 1 << 17;
  localparam int MAX_PACKETS = 4096;
  localparam logic [31:0] STIM_FILL = 32'hFFFF_FFFF;
  localparam logic [31:0] EXP_FILL = 32'hEEEE_EEEE;
  localparam logic [31:0] EXP_END = 32'hFF00_0000;

  // stimulus ops
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BYTE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_PAUSE = 8'h04;
  localparam logic [7:0] OP_BIST = 8'h05;
  localparam logic [7:0] SAMPLE_TAG = 8'hA5;
  localparam logic [7:0] CONFIG_TAG = 8'h3C;
  localparam logic [7:0] FIELD_CP_LEN = 8'd4;

  // figures of the specification
  localparam longint LATENCY_CYCLES = 40000;
  localparam int WORDS_PER_USER = 128;
  localparam int MAX_FRAMES = EXP_WORDS / (WORDS_PER_USER + 1) + 1;
  localparam longint RESET_MIN_NS = 200;
  localparam int ACCESS_CYCLES = 3;
  localparam int SYM_CLK_START_CYCLES = 4;
  localparam int FRAME_LEAD_CYCLES = 32;
  localparam longint BIST_CYCLES = 5300;
  // March C- makes 10 operations on each of 512 words, one a cycle, so no test ends sooner
  localparam longint BIST_MIN_CYCLES = 5120;
  // cuts of the bist run, in cycles before bist_done would rise; they span the synchronizer
  localparam int BIST_CUT_FIRST = 1;
  localparam int BIST_CUT_LAST = 6;
  // bist_mode stays low between tests for longer than its synchronizer takes
  localparam int BIST_GAP_CYCLES = 8;
  localparam int BLOCK_BYTES = 16 * 512;
  localparam int SCAN_PACKET_BYTES = 17;
  // zero fill of a receive bank: each of the bank's two memories takes one write a cycle,
  // and the receive transform takes 5,200 cycles (the model chapter, Schedule)
  localparam longint ACCEPT_CYCLES = 3;
  localparam longint BANK_WORDS = 512;
  localparam longint FFT_RX_CYCLES = 5200;
  localparam longint FILL_MMSE_MIN = ACCEPT_CYCLES + BANK_WORDS + FFT_RX_CYCLES;

  // bench timing; every time that the sample side sets is a multiple of 5 ps and every core_clk
  // edge is 1 ps off that grid, so that no two edges of the two clocks ever coincide
  localparam longint SMP_HALF_PS = 10000;
  localparam longint SMP_START_PS = 10000;
  localparam longint CORE_START_PS = 1001;
  localparam longint RESET_ASSERT_PS = 500;
  localparam longint RESET_RELEASE_PS = 240000;
  localparam longint PHASE_STEP_PS = 100;
  localparam int SWEEP_MIN_IDLE = 200;
  localparam longint STATUS_RISE_MIN = 4;
  localparam longint STATUS_RISE_MAX = 12;
  localparam longint BIST_SYNC_CYCLES = 4;
  localparam longint SCAN_RISE_MIN = 4;
  localparam longint SCAN_RISE_MAX = 12;
  localparam longint SCAN_WAIT_CYCLES = 2000;
  localparam longint END_CYCLES = 2000;
  localparam longint WATCHDOG_CYCLES = 50000;
  localparam int MAX_PRINTED = 10;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic bist_mode = 1'b0;
  wire sym_clk;
  wire sym_valid;
  wire sym_start;
  wire sym_err;
  wire [7:0] sym_data;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  wire [10:0] symbol_outputs = {sym_valid, sym_start, sym_err, sym_data};
  wire [17:0] all_outputs = {sym_clk, symbol_outputs, scan_out, bist_done, bist_fail};

  fde_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sym_clk(sym_clk),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .sym_err(sym_err),
    .sym_data(sym_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .bist_mode(bist_mode),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run settings
  string test_name = "";
  string case_folder = "tests/cases";
  real period_ns = 8.695;
  longint core_period_ps = 8695;
  longint core_high_ps = 4347;
  longint core_low_ps = 4348;
  longint smp_phase_ps = 0;
  bit phase_sweep = 1'b0;
  longint watchdog_ns = 0;
  bit configured = 1'b0;

  // case contents
  logic [31:0] stim_words [STIM_WORDS];
  logic [31:0] exp_words [EXP_WORDS];
  int frame_count = 0;
  int frame_packet [MAX_FRAMES];
  bit frame_err [MAX_FRAMES];
  int frame_users [MAX_FRAMES];
  int frame_base [MAX_FRAMES];
  int packet_total = 0;
  longint packet_last_cycle [MAX_PACKETS];
  longint packet_idle_before [MAX_PACKETS];
  int packet_pauses [MAX_PACKETS];
  bit packet_has_frame [MAX_PACKETS];
  longint packet_block_bytes [MAX_PACKETS];
  longint packet_start_cycle [MAX_PACKETS];
  longint stream_cycles = 0;
  longint stream_pause_ns = 0;
  bit reset_access_seen = 1'b0;
  longint packet_bytes [MAX_PACKETS];
  bit packet_fill [MAX_PACKETS];
  int packets_before_mode_op = 0;
  int fill_blocks = 0;
  int fill_checked = 0;

  // failures
  int failures = 0;

  // clock and edge bookkeeping
  longint core_edges = 0;
  longint last_core_rise_ps = 0;
  longint last_smp_rise_ps = -1;
  longint pause_ps = 0;
  longint pause_at_ps = 0;
  longint smp_low_extra_ps = 0;

  // stream state, kept by the driver
  bit driving_valid = 1'b0;
  int driving_packet = -1;
  longint driving_bytes = 0;
  bit driving_in_block = 1'b0;
  bit receiving_sample = 1'b0;
  int sample_packets = 0;
  longint reset_length_ps = 0;
  event reset_request;
  longint phase_shift_ps = 0;
  longint phase_pending_ps = 0;
  int sweep_index = 0;

  // per-packet pin times
  longint packet_tlast [MAX_PACKETS];
  bit packet_tlast_known [MAX_PACKETS];
  bit packet_ended [MAX_PACKETS];
  bit packet_busy_seen [MAX_PACKETS];
  longint packet_expected_tlast [MAX_PACKETS];
  longint packet_sample_ps [MAX_PACKETS];
  int pending_first = -1;
  int pending_last = -1;
  bit sampled_valid = 1'b0;
  int sampled_packet = -1;
  longint max_tlast = 0;

  // symbol port state
  bit monitor_on = 1'b0;
  bit reset_seen = 1'b0;
  bit prev_sym_clk = 1'b0;
  logic [10:0] prev_symbol = 11'h000;
  int level_run = 0;
  bit clock_start_pending = 1'b0;
  longint reset_release_edge = 0;
  longint rephase_deadline = -1;
  bit in_frame = 1'b0;
  int next_frame = 0;
  int word_index = 0;
  int frame_words = 0;
  longint last_word_edge = 0;
  longint last_frame_end_edge = 0;
  int frames_seen = 0;
  longint max_latency = 0;
  int data_mismatches = 0;

  // status outputs
  bit bist_seen = 1'b0;
  bit bist_finished = 1'b0;
  longint bist_start_edge = 0;
  longint bist_cycles = 0;
  bit prev_done = 1'b0;
  bit prev_fail = 1'b0;
  int busy_packet = -1;
  longint busy_run = 0;
  longint max_busy = 0;
  longint mmse_rise_ps = 0;
  longint mmse_overlap = 0;
  longint mmse_length = 0;
  longint best_mmse_length = 0;
  longint best_overlap = 0;
  longint best_mmse_start_ps = 0;
  longint best_mmse_end_ps = 0;

  // scan run: the packet sent after a reset
  longint scan_last_edge = -1;
  bit scan_accepted = 1'b0;

  // $realtime in an expression is cut to whole nanoseconds by Verilator 5.046, so it is read into a variable first
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  function automatic longint floor_div(input longint numerator, input longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint round_to_grid(input longint value);
    return floor_div(value + 2, 5) * 5;
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= MAX_PRINTED)
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_edges, message);
  endtask

  // settings
  task automatic read_settings();
    int value;
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("cases=%s", folder))
      case_folder = folder;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    if ($value$plusargs("smp_phase_ps=%d", value))
      smp_phase_ps = round_to_grid(longint'(value) % (2 * SMP_HALF_PS));
    phase_sweep = (test_name == "spacing");
    if ($value$plusargs("phase_sweep=%d", value))
      phase_sweep = (value != 0);
    if ($value$plusargs("watchdog_ns=%d", value))
      watchdog_ns = value;
    $display("bench: test %s, core_clk %0d ps, smp_clk 20000 ps at phase %0d ps, phase sweep %0d",
             test_name, core_period_ps, smp_phase_ps, phase_sweep);
  endtask

  // case files
  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string stim_name;
    string exp_name;
    for (int i = 0; i < STIM_WORDS; i++)
      stim_words[i] = STIM_FILL;
    for (int i = 0; i < EXP_WORDS; i++)
      exp_words[i] = EXP_FILL;
    if (test_name == "bist") begin
      build_bist_stream();
      exp_words[0] = EXP_END;
      return;
    end
    if (test_name == "scan") begin
      build_scan_stream();
      exp_words[0] = EXP_END;
      return;
    end
    stim_name = {case_folder, "/", test_name, ".stim.memh"};
    exp_name = {case_folder, "/", test_name, ".exp.memh"};
    if (test_name == "" || !file_exists(stim_name) || !file_exists(exp_name)) begin
      fail($sformatf("case files %s and %s cannot be read", stim_name, exp_name));
      return;
    end
    $readmemh(stim_name, stim_words);
    $readmemh(exp_name, exp_words);
  endtask

  // the bist run makes its own stream: BIST, then a sample packet that must be ignored
  task automatic build_bist_stream();
    int at;
    at = 0;
    stim_words[at] = {OP_BIST, 24'h000001};
    at++;
    stim_words[at] = {OP_IDLE, 24'd16};
    at++;
    stim_words[at] = {OP_BYTE, 16'h0000, SAMPLE_TAG};
    at++;
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      stim_words[at] = {OP_BYTE, 16'h0000, 8'(i * 37 + 5)};
      at++;
    end
    stim_words[at] = {OP_IDLE, 24'd16};
    at++;
    stim_words[at] = {OP_END, 24'h000000};
  endtask

  // the scan run holds scan_mode high with scan_en low, so rst_n acts without its synchronizers
  task automatic build_scan_stream();
    stim_words[0] = {OP_IDLE, 24'd400};
    stim_words[1] = {OP_RESET, 24'(RESET_MIN_NS)};
    stim_words[2] = {OP_IDLE, 24'd400};
    stim_words[3] = {OP_END, 24'h000000};
  endtask

  // In scan_mode the smp_clk domain runs on core_clk and rst_n acts directly, so a packet
  // whose tag follows one idle cycle after a reset is accepted, and one driven while rst_n
  // is low is not. A short packet suffices: its block is accepted and marked.
  task automatic drive_scan_packet();
    for (int i = 0; i < SCAN_PACKET_BYTES; i++) begin
      smp_valid = 1'b1;
      smp_data = (i == 0) ? SAMPLE_TAG : 8'(i * 29 + 3);
      scan_last_edge = core_edges + 1;
      @(negedge core_clk);
    end
    smp_valid = 1'b0;
    smp_data = 8'h00;
  endtask

  task automatic scan_access();
    longint reset_cycles;
    reset_cycles = (RESET_MIN_NS * 1000 + core_period_ps - 1) / core_period_ps;
    // rst_n moves 1 ns after a falling edge, away from the monitor's sampling edge
    @(negedge core_clk);
    #1;
    rst_n = 1'b0;
    drive_scan_packet();
    scan_last_edge = -1;
    repeat (reset_cycles - SCAN_PACKET_BYTES) @(negedge core_clk);
    #1;
    rst_n = 1'b1;
    @(negedge core_clk);
    drive_scan_packet();
    while (core_edges < scan_last_edge + SCAN_WAIT_CYCLES)
      @(negedge core_clk);
    if (!scan_accepted)
      fail($sformatf("scan_mode: bist_done did not rise %0d to %0d core cycles after a packet whose tag came at the second core_clk edge after reset",
                     SCAN_RISE_MIN, SCAN_RISE_MAX));
  endtask

  // A second rising edge of bist_mode restarts the test (the architecture chapter, Test). A
  // test cut in one of its last cycles leaves its end sequence part run, and no part of it
  // may carry into the restarted test, so the cut moves through each of those cycles and
  // every restart must run in full. The last test runs to its end.
  task automatic bist_restarts();
    longint test_cycles;
    longint cut_edge;
    while (!bist_finished && failures == 0)
      @(negedge core_clk);
    test_cycles = bist_cycles;
    bist_level_after(BIST_GAP_CYCLES, 1'b0);
    for (int cut = BIST_CUT_FIRST; cut <= BIST_CUT_LAST; cut++) begin
      bist_level_after(BIST_GAP_CYCLES, 1'b1);
      cut_edge = core_edges + test_cycles - cut;
      while (core_edges < cut_edge)
        @(negedge core_clk);
      bist_level_after(0, 1'b0);
    end
    bist_level_after(BIST_GAP_CYCLES, 1'b1);
    while (!bist_finished && failures == 0)
      @(negedge core_clk);
  endtask

  // bist_mode moves 1 ns after a falling edge, away from the monitor's sampling edge
  task automatic bist_level_after(input int cycles, input bit level);
    repeat (cycles) @(negedge core_clk);
    #1;
    bist_mode = level;
  endtask

  task automatic parse_stimulus();
    logic [31:0] word;
    bit valid_before;
    int current;
    longint idle_since_sample;
    longint reset_cycle;
    longint reset_ns;
    int pauses;
    bit ended;
    logic [7:0] config_bytes [4];
    int config_count;
    bit in_config;
    longint cp_len;
    valid_before = 1'b0;
    config_count = 0;
    in_config = 1'b0;
    cp_len = 0;
    current = -1;
    idle_since_sample = 0;
    reset_cycle = -1;
    reset_ns = 0;
    pauses = 0;
    ended = 1'b0;
    for (int i = 0; i < STIM_WORDS && !ended; i++) begin
      word = stim_words[i];
      case (word[31:24])
        OP_BYTE: begin
          if (!valid_before) begin
            current = -1;
            in_config = (word[7:0] == CONFIG_TAG);
            config_count = 0;
            if (word[7:0] == SAMPLE_TAG) begin
              if (packet_total >= MAX_PACKETS) begin
                fail($sformatf("stimulus holds more than %0d sample packets", MAX_PACKETS));
                return;
              end
              current = packet_total;
              packet_idle_before[current] = idle_since_sample;
              packet_block_bytes[current] = 1 + 16 * (cp_len + 512);
              packet_start_cycle[current] = stream_cycles;
              packet_has_frame[current] = 1'b0;
              packet_bytes[current] = 0;
              packet_total++;
            end
            if (reset_ns == RESET_MIN_NS && stream_cycles == reset_cycle + RESET_MIN_NS / 20 + ACCESS_CYCLES)
              reset_access_seen = 1'b1;
          end
          if (current >= 0) begin
            packet_bytes[current]++;
            if (stream_cycles - packet_start_cycle[current] < packet_block_bytes[current])
              packet_last_cycle[current] = stream_cycles;
            packet_pauses[current] = pauses;
            idle_since_sample = 0;
          end
          if (in_config) begin
            if (config_count < 4)
              config_bytes[config_count] = word[7:0];
            config_count++;
          end
          valid_before = 1'b1;
          stream_cycles++;
        end
        OP_IDLE: begin
          // a configuration packet of exactly four bytes for field 4 sets CP from the next tag on
          if (word[23:0] != 0 && valid_before && in_config && config_count == 4 && config_bytes[1] == FIELD_CP_LEN)
            cp_len = config_bytes[2];
          if (word[23:0] != 0) begin
            valid_before = 1'b0;
            in_config = 1'b0;
          end
          stream_cycles += word[23:0];
          idle_since_sample += word[23:0];
        end
        OP_RESET: begin
          if (word[23:0] < RESET_MIN_NS)
            fail($sformatf("stimulus word %0d: a reset of %0d ns is shorter than the specified minimum", i, word[23:0]));
          reset_cycle = stream_cycles;
          reset_ns = word[23:0];
          cp_len = 0;
          packets_before_mode_op = packet_total;
        end
        OP_PAUSE: begin
          pauses++;
          stream_pause_ns += word[23:0];
        end
        OP_BIST:
          packets_before_mode_op = packet_total;
        OP_END:
          ended = 1'b1;
        default: begin
          fail($sformatf("stimulus word %0d is %08h, which is no op", i, word));
          return;
        end
      endcase
    end
    if (!ended)
      fail("stimulus has no end-of-stream op");
    if (test_name == "reset" && !reset_access_seen)
      fail("the reset run has no 200 ns reset followed by a packet 3 smp_clk cycles after it ends");
    if (phase_sweep)
      for (int p = 1; p < packet_total; p++)
        if (packet_idle_before[p] < SWEEP_MIN_IDLE)
          fail($sformatf("the phase sweep needs %0d idle cycles before sample packet %0d, which has %0d",
                         SWEEP_MIN_IDLE, p, packet_idle_before[p]));
  endtask

  task automatic parse_expected();
    logic [31:0] word;
    int at;
    int users;
    int packet;
    at = 0;
    forever begin
      if (at >= EXP_WORDS) begin
        fail("expected frames have no end word");
        return;
      end
      word = exp_words[at];
      if (word == EXP_END)
        return;
      users = int'(word[3:0]);
      packet = int'(word[23:12]);
      if (word[31:24] != 8'hF1 || word[11:8] != 4'h0 || word[7:4] > 4'h1 || users < 1 || users > 3) begin
        fail($sformatf("expected word %0d is %08h, which is no frame header", at, word));
        return;
      end
      if (packet >= packet_total) begin
        fail($sformatf("expected frame %0d names sample packet %0d, which the stimulus lacks", frame_count, packet));
        return;
      end
      if (frame_count > 0 && packet <= frame_packet[frame_count - 1]) begin
        fail($sformatf("expected frame %0d names sample packet %0d out of order", frame_count, packet));
        return;
      end
      frame_packet[frame_count] = packet;
      frame_err[frame_count] = word[4];
      frame_users[frame_count] = users;
      frame_base[frame_count] = at + 1;
      packet_has_frame[packet] = 1'b1;
      for (int i = 1; i <= users * WORDS_PER_USER; i++) begin
        if (at + i >= EXP_WORDS) begin
          fail("expected frames have no end word");
          return;
        end
        if (exp_words[at + i][31:8] != 24'h000000) begin
          fail($sformatf("expected frame %0d: word %0d is no frame word", frame_count, at + i));
          return;
        end
      end
      frame_count++;
      at += 1 + users * WORDS_PER_USER;
    end
  endtask

  // A complete sample packet that is discarded leaves its 512 words in each memory of its
  // bank, and the next sample packet is written into the same bank. When that packet is
  // short and processed, its missing samples must read as zero, so every word of each
  // memory, its own data and the zeros, is written after the discarded packet's event.
  // A reset or BIST after the discarded packet's start could move the bank, so none may
  // come.
  task automatic find_fill_blocks();
    for (int p = 1; p < packet_total; p++) begin
      packet_fill[p] = packet_has_frame[p] && packet_bytes[p] < packet_block_bytes[p]
                       && !packet_has_frame[p - 1] && packet_bytes[p - 1] >= packet_block_bytes[p - 1]
                       && p - 1 >= packets_before_mode_op;
      if (packet_fill[p])
        fill_blocks++;
    end
    if (test_name == "backtoback" && fill_blocks == 0)
      fail("the backtoback run has no short processed packet after a discarded complete packet");
  endtask

  // clocks; a pause follows the first whole low phase that starts after the op
  initial begin : core_clock
    longint fall_ps;
    wait (configured);
    #(CORE_START_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      fall_ps = now_ps();
      #(core_low_ps / 1000.0);
      if (pause_ps > 0 && fall_ps >= pause_at_ps) begin
        #(pause_ps / 1000.0);
        pause_ps = 0;
      end
    end
  end

  // the low phase of an idle cycle can be stretched or shortened by the phase sweep
  initial begin : sample_clock
    longint low_ps;
    wait (configured);
    #((SMP_START_PS + smp_phase_ps) / 1000.0);
    forever begin
      smp_clk = 1'b1;
      #(SMP_HALF_PS / 1000.0);
      smp_clk = 1'b0;
      low_ps = SMP_HALF_PS + smp_low_extra_ps;
      smp_low_extra_ps = 0;
      #(low_ps / 1000.0);
    end
  end

  // resets from the stream
  initial begin : reset_driver
    forever begin
      @(reset_request);
      rst_n = 1'b0;
      #(reset_length_ps / 1000.0);
      rst_n = 1'b1;
    end
  end

  // edges at the pins
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    last_core_rise_ps = now_ps();
    if (last_core_rise_ps == last_smp_rise_ps)
      fail($sformatf("core_clk and smp_clk rise together at %0d ps, so T_last is undefined", last_core_rise_ps));
    if (pending_first >= 0) begin
      for (int p = pending_first; p <= pending_last; p++)
        record_tlast(p);
      pending_first = -1;
      pending_last = -1;
    end
  end

  task automatic record_tlast(input int packet);
    packet_tlast[packet] = core_edges;
    packet_tlast_known[packet] = 1'b1;
    if (core_edges > max_tlast)
      max_tlast = core_edges;
  endtask

  always @(posedge smp_clk) begin
    last_smp_rise_ps = now_ps();
    if (last_smp_rise_ps == last_core_rise_ps)
      fail($sformatf("core_clk and smp_clk rise together at %0d ps, so T_last is undefined", last_core_rise_ps));
    if (sampled_valid && !smp_valid && sampled_packet >= 0)
      end_packet(sampled_packet);
    if (smp_valid && driving_packet >= 0 && driving_in_block) begin
      if (pending_first < 0)
        pending_first = driving_packet;
      pending_last = driving_packet;
      packet_sample_ps[driving_packet] = last_smp_rise_ps;
    end
    sampled_valid = smp_valid;
    sampled_packet = driving_packet;
  end

  // a packet that the phase sweep moved must keep its T_last
  task automatic end_packet(input int packet);
    packet_ended[packet] = 1'b1;
    if (phase_sweep)
      $display("bench: sample packet %0d, last byte sampled %0d ps before its T_last edge", packet,
               last_core_rise_ps + (packet_tlast[packet] - core_edges) * core_period_ps - packet_sample_ps[packet]);
    if (packet_expected_tlast[packet] >= 0 && packet_tlast[packet] != packet_expected_tlast[packet])
      fail($sformatf("the phase sweep moved sample packet %0d to another core cycle", packet));
  endtask

  // stimulus driver: each op starts at a falling edge of smp_clk
  task automatic run_stream();
    logic [31:0] word;
    longint count;
    for (int i = 0; i < STIM_WORDS; i++) begin
      word = stim_words[i];
      case (word[31:24])
        OP_BYTE: begin
          if (!driving_valid) begin
            driving_packet = -1;
            receiving_sample = (word[7:0] == SAMPLE_TAG);
            if (receiving_sample) begin
              driving_packet = sample_packets;
              sample_packets++;
            end
            driving_bytes = 0;
          end
          // bytes after a complete block belong to no block and do not move its T_last
          driving_bytes++;
          driving_in_block = (driving_packet >= 0) && (driving_bytes <= packet_block_bytes[driving_packet]);
          driving_valid = 1'b1;
          smp_valid = 1'b1;
          smp_data = word[7:0];
          @(negedge smp_clk);
        end
        OP_IDLE: begin
          count = word[23:0];
          if (count > 0) begin
            if (driving_valid && receiving_sample && phase_sweep)
              plan_phase_shift(driving_packet);
            driving_valid = 1'b0;
            receiving_sample = 1'b0;
            smp_valid = 1'b0;
            smp_data = 8'h00;
          end
          for (longint j = 0; j < count; j++) begin
            if (phase_pending_ps != 0 && j + 1 < count)
              take_phase_step();
            @(negedge smp_clk);
          end
        end
        OP_RESET: begin
          reset_length_ps = longint'(word[23:0]) * 1000;
          -> reset_request;
        end
        OP_PAUSE: begin
          pause_ps = longint'(word[23:0]) * 1000;
          pause_at_ps = now_ps();
        end
        OP_BIST:
          bist_mode = word[0];
        default: begin
          driving_valid = 1'b0;
          receiving_sample = 1'b0;
          smp_valid = 1'b0;
          smp_data = 8'h00;
          return;
        end
      endcase
    end
  endtask

  // phase sweep: move the next sample packet's last byte to a new place within its core cycle,
  // without moving it to another core cycle, so that the case's spacing in cycles still holds
  function automatic longint sweep_target(input int index);
    case (index % 7)
      0: return 300;
      1: return 4300;
      2: return 8300;
      3: return 2300;
      4: return 6300;
      5: return 1300;
      default: return 5300;
    endcase
  endfunction

  task automatic plan_phase_shift(input int packet);
    longint natural_ps;
    longint natural_edge;
    longint target_ps;
    longint shift_ps;
    int next;
    next = packet + 1;
    if (next >= packet_total || packet_pauses[next] != packet_pauses[packet])
      return;
    natural_ps = packet_sample_ps[packet] - phase_shift_ps - phase_pending_ps
                 + (packet_last_cycle[next] - packet_last_cycle[packet]) * 2 * SMP_HALF_PS;
    natural_edge = core_edges + floor_div(natural_ps - last_core_rise_ps, core_period_ps) + 1;
    target_ps = last_core_rise_ps + (natural_edge - core_edges) * core_period_ps - sweep_target(sweep_index);
    sweep_index++;
    shift_ps = round_to_grid(target_ps - natural_ps);
    phase_pending_ps = shift_ps - phase_shift_ps;
    packet_expected_tlast[next] = natural_edge;
  endtask

  task automatic take_phase_step();
    longint step;
    step = phase_pending_ps;
    if (step > PHASE_STEP_PS)
      step = PHASE_STEP_PS;
    if (step < -PHASE_STEP_PS)
      step = -PHASE_STEP_PS;
    smp_low_extra_ps = step;
    phase_pending_ps -= step;
    phase_shift_ps += step;
  endtask

  // symbol port and status monitor, sampled mid-cycle so that each change is tied to the edge before
  always @(negedge core_clk) begin
    if (monitor_on)
      sample_outputs();
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    if (in_frame)
      $display("bench: reset cut a frame after %0d words", word_index);
    in_frame = 1'b0;
    rephase_deadline = -1;
    clock_start_pending = 1'b0;
    if (!bist_mode)
      bist_seen = 1'b0;
  end

  always @(posedge rst_n) begin
    reset_release_edge = core_edges;
    clock_start_pending = 1'b1;
    level_run = 0;
  end

  task automatic sample_outputs();
    logic [10:0] symbol;
    bit fell;
    bit rose;
    symbol = symbol_outputs;

    if ($isunknown(all_outputs))
      fail($sformatf("unknown output: sym_clk %b, sym_valid %b, sym_start %b, sym_err %b, sym_data %b, scan_out %b, bist_done %b, bist_fail %b",
                     sym_clk, sym_valid, sym_start, sym_err, sym_data, scan_out, bist_done, bist_fail));

    // reset values
    if (!rst_n || reset_seen) begin
      if (!rst_n && all_outputs != 18'h00000)
        fail("outputs are not low while rst_n is low");
      reset_seen = !rst_n;
      prev_sym_clk = 1'b0;
      prev_symbol = 11'h000;
      prev_done = 1'b0;
      prev_fail = 1'b0;
      busy_run = 0;
      level_run = 0;
      if (!rst_n)
        return;
    end

    fell = prev_sym_clk && !sym_clk;
    rose = !prev_sym_clk && sym_clk;

    // finding B2: symbol outputs change only at the core_clk edge where sym_clk falls
    if (symbol != prev_symbol && !fell)
      fail($sformatf("symbol outputs changed from %03h to %03h at core_clk edge %0d, where sym_clk did not fall",
                     prev_symbol, symbol, core_edges));

    if (bist_mode)
      bist_seen = 1'b1;
    if (bist_seen)
      check_bist(symbol);
    else begin
      check_sym_clk(fell, rose);
      if (fell)
        take_word();
      if (rephase_deadline >= 0 && core_edges > rephase_deadline && !in_frame) begin
        fail("sym_clk was held low for extra cycles with no frame after it");
        rephase_deadline = -1;
      end
      check_status();
    end

    if (in_frame == 1'b0 && next_frame < frame_count)
      check_missing();

    prev_sym_clk = sym_clk;
    prev_symbol = symbol;
    prev_done = bist_done;
    prev_fail = bist_fail;
  endtask

  task automatic check_sym_clk(input bit fell, input bit rose);
    if (clock_start_pending) begin
      if (rose) begin
        clock_start_pending = 1'b0;
        level_run = 1;
      end else if (core_edges - reset_release_edge >= SYM_CLK_START_CYCLES)
        fail($sformatf("sym_clk has not started %0d core cycles after reset", SYM_CLK_START_CYCLES));
      return;
    end
    if (rose) begin
      if (level_run < 2 || level_run > 5)
        fail($sformatf("sym_clk low phase of %0d core cycles", level_run));
      if (level_run > 2)
        rephase_deadline = core_edges + 2 + FRAME_LEAD_CYCLES;
      level_run = 1;
    end else if (fell) begin
      if (level_run != 2)
        fail($sformatf("sym_clk high phase of %0d core cycles", level_run));
      level_run = 1;
    end else
      level_run++;
  endtask

  task automatic take_word();
    int packet;
    longint latency;
    if (!sym_valid) begin
      if (in_frame) begin
        if (word_index != frame_words)
          fail($sformatf("frame %0d ended after %0d words, not %0d", next_frame, word_index, frame_words));
        in_frame = 1'b0;
        next_frame++;
        last_frame_end_edge = core_edges;
      end
      if (sym_start || sym_err || sym_data != 8'h00)
        fail("sym_start, sym_err and sym_data are not low between frames");
      return;
    end

    // first word
    if (!in_frame) begin
      packet = packet_launched_now();
      if (packet >= 0 && !packet_has_frame[packet]) begin
        fail($sformatf("frame where none is expected, launched one latency after sample packet %0d", packet));
        return;
      end
      if (next_frame >= frame_count) begin
        fail($sformatf("frame where none is expected, launched at core cycle %0d after all %0d expected frames",
                       core_edges, frame_count));
        return;
      end
      if (!sym_start)
        fail($sformatf("frame %0d: sym_start is low on the first word", next_frame));
      packet = frame_packet[next_frame];
      latency = core_edges - packet_tlast[packet];
      if (!packet_tlast_known[packet])
        fail($sformatf("frame %0d came before its sample packet %0d ended", next_frame, packet));
      else if (latency != LATENCY_CYCLES)
        fail($sformatf("frame %0d (sample packet %0d): latency %0d core cycles, not %0d",
                       next_frame, packet, latency, LATENCY_CYCLES));
      if (latency > max_latency)
        max_latency = latency;
      if (!packet_busy_seen[packet])
        fail($sformatf("frame %0d: bist_done did not rise for sample packet %0d", next_frame, packet));
      $display("bench: frame %0d, sample packet %0d, %0d users, sym_err %0d, latency %0d",
               next_frame, packet, frame_users[next_frame], frame_err[next_frame], latency);
      in_frame = 1'b1;
      word_index = 0;
      frame_words = frame_users[next_frame] * WORDS_PER_USER;
      frames_seen++;
      rephase_deadline = -1;
      data_mismatches = 0;
    end else begin
      if (sym_start)
        fail($sformatf("frame %0d: sym_start is high on word %0d", next_frame, word_index));
      if (core_edges - last_word_edge != 4)
        fail($sformatf("frame %0d: word %0d came %0d core cycles after the word before", next_frame, word_index,
                       core_edges - last_word_edge));
    end
    last_word_edge = core_edges;

    // every word
    if (word_index >= frame_words) begin
      fail($sformatf("frame %0d is longer than %0d words", next_frame, frame_words));
      return;
    end
    if (sym_err != frame_err[next_frame])
      fail($sformatf("frame %0d: sym_err is %0d on word %0d, expected %0d", next_frame, sym_err, word_index,
                     frame_err[next_frame]));
    if (sym_data != exp_words[frame_base[next_frame] + word_index][7:0]) begin
      data_mismatches++;
      if (data_mismatches <= 4)
        fail($sformatf("frame %0d, user %0d, word %0d: sym_data %02h, expected %02h", next_frame,
                       word_index / WORDS_PER_USER, word_index % WORDS_PER_USER, sym_data,
                       exp_words[frame_base[next_frame] + word_index][7:0]));
    end
    word_index++;
  endtask

  // the sample packet whose T_last is exactly one latency ago, or -1
  function automatic int packet_launched_now();
    for (int p = sample_packets - 1; p >= 0; p--)
      if (packet_tlast_known[p] && packet_tlast[p] == core_edges - LATENCY_CYCLES)
        return p;
    return -1;
  endfunction

  task automatic check_missing();
    int packet;
    packet = frame_packet[next_frame];
    if (packet_ended[packet] && packet_tlast_known[packet]
        && core_edges > packet_tlast[packet] + LATENCY_CYCLES + 1) begin
      fail($sformatf("frame %0d for sample packet %0d is missing", next_frame, packet));
      next_frame = frame_count;
    end
  endtask

  // bist_done and bist_fail as block status
  task automatic check_status();
    if (bist_done && !prev_done)
      busy_rise();
    if (bist_done)
      busy_run++;
    else if (prev_done)
      close_busy();

    if (bist_fail && !bist_done)
      fail("bist_fail (MMSE phase) is high while bist_done (block busy) is low");
    if (bist_fail && !prev_fail) begin
      mmse_rise_ps = now_ps();
      mmse_overlap = 0;
      mmse_length = 0;
      if (busy_packet >= 1 && packet_fill[busy_packet])
        check_fill(busy_packet);
    end
    if (bist_fail)
      mmse_length++;
    if (bist_fail && receiving_sample)
      mmse_overlap++;
    if (!bist_fail && prev_fail && mmse_overlap > best_overlap) begin
      best_overlap = mmse_overlap;
      best_mmse_length = mmse_length;
      best_mmse_start_ps = mmse_rise_ps;
      best_mmse_end_ps = now_ps();
    end
  endtask

  // the receive transform cannot start before the bank's 512 writes per memory, so the
  // MMSE phase after it cannot start sooner
  task automatic check_fill(input int packet);
    longint after;
    after = core_edges - packet_tlast[packet - 1];
    fill_checked++;
    $display("bench: sample packet %0d, short, in the bank of discarded packet %0d: MMSE phase %0d core cycles after that packet's T_last",
             packet, packet - 1, after);
    if (after < FILL_MMSE_MIN)
      fail($sformatf("zero fill: the MMSE phase of sample packet %0d rose %0d core cycles after the T_last of discarded packet %0d, not at least %0d",
                     packet, after, packet - 1, FILL_MMSE_MIN));
  endtask

  task automatic busy_rise();
    longint delay;
    bit matched;
    matched = 1'b0;
    if (test_name == "scan") begin
      delay = core_edges - scan_last_edge;
      if (scan_last_edge >= 0 && !scan_accepted && delay >= SCAN_RISE_MIN && delay <= SCAN_RISE_MAX) begin
        scan_accepted = 1'b1;
        $display("bench: scan_mode packet accepted, bist_done rose %0d core cycles after its last byte", delay);
      end else
        fail($sformatf("scan_mode: bist_done rose %0d core cycles after the last byte of the packet sent after reset, not %0d to %0d",
                       delay, SCAN_RISE_MIN, SCAN_RISE_MAX));
      return;
    end
    // a packet with bytes after its complete block has not ended yet when its block is accepted
    for (int p = sample_packets - 1; p >= 0 && p >= sample_packets - 2 && !matched; p--) begin
      delay = core_edges - packet_tlast[p];
      if (packet_tlast_known[p] && delay >= STATUS_RISE_MIN && delay <= STATUS_RISE_MAX) begin
        packet_busy_seen[p] = 1'b1;
        busy_packet = p;
        matched = 1'b1;
      end
    end
    if (!matched)
      fail($sformatf("bist_done rose with no sample packet ending %0d to %0d core cycles before",
                     STATUS_RISE_MIN, STATUS_RISE_MAX));
  endtask

  task automatic close_busy();
    if (busy_run > max_busy)
      max_busy = busy_run;
    busy_run = 0;
  endtask

  // memory BIST: bist_done within the test time, bist_fail low, symbol outputs low
  task automatic check_bist(input logic [10:0] symbol);
    if (symbol != 11'h000)
      fail("symbol outputs are not low in BIST mode");
    if (!bist_mode)
      return;
    if (!bist_finished) begin
      // until the synchronized edge starts the new test, bist_done still shows the earlier one
      if (bist_done && core_edges - bist_start_edge > BIST_SYNC_CYCLES) begin
        bist_finished = 1'b1;
        bist_cycles = core_edges - bist_start_edge;
        $display("bench: bist_done after %0d core cycles, bist_fail %0d", bist_cycles, bist_fail);
        if (bist_cycles < BIST_MIN_CYCLES)
          fail($sformatf("bist_done rose %0d core cycles after bist_mode rose, before the %0d operations of March C-",
                         bist_cycles, BIST_MIN_CYCLES));
      end else if (core_edges - bist_start_edge > BIST_CYCLES + BIST_SYNC_CYCLES) begin
        fail($sformatf("bist_done is low %0d core cycles after bist_mode rose", BIST_CYCLES + BIST_SYNC_CYCLES));
        bist_finished = 1'b1;
      end
    end else if (!bist_done)
      fail("bist_done fell while bist_mode is high");
    if (bist_fail)
      fail("bist_fail is high: BIST found a fault");
  endtask

  always @(posedge bist_mode) begin
    bist_start_edge = core_edges;
    bist_finished = 1'b0;
    bist_seen = 1'b1;
    in_frame = 1'b0;
  end

  // verdict
  // a busy time that the end of the run cuts is no block time
  task automatic finish_run();
    if (failures == 0 && fill_checked != fill_blocks)
      fail($sformatf("zero fill: %0d of %0d short blocks after a discarded packet showed their MMSE phase",
                     fill_checked, fill_blocks));
    if (failures == 0 && test_name == "workload" && best_overlap == 0)
      fail("no MMSE phase (bist_fail high) while a sample packet arrives, so the power window is undefined");
    if (failures == 0) begin
      if (frames_seen > 0)
        $display("FIGURE latency_cycles %0d", max_latency);
      if (max_busy > 0)
        $display("FIGURE block_cycles %0d", max_busy);
      if (test_name == "workload") begin
        $display("bench: MMSE phase from %0d to %0d ns, sample bytes arriving in %0d of its %0d core cycles",
                 (best_mmse_start_ps + 500) / 1000, (best_mmse_end_ps + 500) / 1000, best_overlap, best_mmse_length);
        $display("FIGURE mmse_start_ns %0d", (best_mmse_start_ps + 500) / 1000);
        $display("FIGURE mmse_end_ns %0d", (best_mmse_end_ps + 500) / 1000);
      end
      if (test_name == "bist")
        $display("FIGURE bist_cycles %0d", bist_cycles);
      $display("bench: %0d frames checked, %0d core cycles", frames_seen, core_edges);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  initial begin : failure_stop
    wait (failures > 0);
    #500;
    finish_run();
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
  end

  // main sequence
  initial begin : main
    for (int p = 0; p < MAX_PACKETS; p++) begin
      packet_tlast[p] = 0;
      packet_tlast_known[p] = 1'b0;
      packet_ended[p] = 1'b0;
      packet_busy_seen[p] = 1'b0;
      packet_expected_tlast[p] = -1;
      packet_sample_ps[p] = 0;
      packet_last_cycle[p] = 0;
      packet_idle_before[p] = 0;
      packet_pauses[p] = 0;
      packet_has_frame[p] = 1'b0;
      packet_block_bytes[p] = 0;
      packet_start_cycle[p] = 0;
      packet_bytes[p] = 0;
      packet_fill[p] = 1'b0;
    end
    read_settings();
    load_cases();
    if (failures == 0)
      parse_stimulus();
    if (failures == 0)
      parse_expected();
    if (failures == 0)
      find_fill_blocks();
    if (watchdog_ns == 0)
      watchdog_ns = RESET_RELEASE_PS / 1000 + stream_cycles * 20 + stream_pause_ns
                    + (WATCHDOG_CYCLES * core_period_ps) / 1000;
    $display("bench: %0d sample packets, %0d expected frames, %0d smp_clk cycles of stream",
             packet_total, frame_count, stream_cycles);
    if (failures != 0)
      finish_run();
    configured = 1'b1;

    // power-on reset, then the stream starts 3 smp_clk cycles after reset ends
    scan_mode = (test_name == "scan");
    #(RESET_ASSERT_PS / 1000.0);
    rst_n = 1'b0;
    monitor_on = 1'b1;
    while (now_ps() < RESET_RELEASE_PS)
      @(negedge smp_clk);
    rst_n = 1'b1;
    repeat (ACCESS_CYCLES) @(negedge smp_clk);
    run_stream();
    if (test_name == "scan")
      scan_access();
    if (test_name == "bist")
      bist_restarts();

    // wait for every expected frame, and long enough that a discarded block's frame would show
    wait (next_frame >= frame_count && !in_frame);
    while (core_edges < last_frame_end_edge + END_CYCLES
           || (sample_packets > 0 && core_edges < max_tlast + LATENCY_CYCLES + 100))
      @(negedge core_clk);
    finish_run();
  end

endmodule
