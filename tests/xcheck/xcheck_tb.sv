`timescale 1ns / 1ps

module xcheck_tb;

  // stimulus ops of the case format
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BYTE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam int STIM_WORDS = 1 << 15;

  // figures of the interface chapter
  localparam real RESET_NS = 200.0;
  localparam int SYM_CLK_START_CYCLES = 4;
  localparam int BIST_CYCLES = 5300;

  // synchronizer and edge detect in front of the BIST start
  localparam int BIST_SYNC_CYCLES = 4;

  // Core edges sit 1 ps off the 5 ps grid of the sample clock, so that no
  // edges of the two clocks ever coincide. 4.347 ns + 4.348 ns = 8.695 ns.
  localparam real CORE_START_NS = 1.001;
  localparam real CORE_HIGH_NS = 4.347;
  localparam real CORE_LOW_NS = 4.348;
  localparam real SMP_START_NS = 10.0;
  localparam real SMP_HALF_NS = 10.0;

  // pins, each input defined from time 0
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       smp_clk = 1'b0;
  logic       smp_valid = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic       bist_mode = 1'b0;
  wire        sym_clk;
  wire        sym_valid;
  wire        sym_start;
  wire        sym_err;
  wire  [7:0] sym_data;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  fde_chip u_chip (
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
  string       mode = "func";
  bit          func_mode = 1'b1;
  bit          bist_run = 1'b0;
  string       stim_name = "";
  int          run_cycles = 3000;
  logic [31:0] stim_words [STIM_WORDS];
  int          stim_bytes = 0;
  bit          stream_ended = 1'b0;

  // check results
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string check, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", mode, check);
    end else begin
      failed++;
      $display("FAIL %s: %s: %s", mode, check, detail);
    end
  endtask

  // clocks
  initial begin : core_clock
    #(CORE_START_NS);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_LOW_NS);
    end
  end

  initial begin : sample_clock
    #(SMP_START_NS);
    forever begin
      smp_clk = 1'b1;
      #(SMP_HALF_NS);
      smp_clk = 1'b0;
      #(SMP_HALF_NS);
    end
  end

  // core cycles since reset ended
  int  cycles_after_reset = -1;
  bit  window_open = 1'b0;
  bit  reset_checked = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      cycles_after_reset++;
    end
  end

  // output pins, in the order of the interface chapter
  localparam int PINS = 8;

  function automatic string pin_name(input int pin);
    case (pin)
      0: return "sym_clk";
      1: return "sym_valid";
      2: return "sym_start";
      3: return "sym_err";
      4: return "sym_data";
      5: return "scan_out";
      6: return "bist_done";
      default: return "bist_fail";
    endcase
  endfunction

  int         unknown_count [PINS];
  realtime    first_unknown_ns [PINS];
  logic [7:0] first_unknown_value [PINS];

  function automatic logic [7:0] pin_value(input int pin);
    case (pin)
      0: return {7'd0, sym_clk};
      1: return {7'd0, sym_valid};
      2: return {7'd0, sym_start};
      3: return {7'd0, sym_err};
      4: return sym_data;
      5: return {4'd0, scan_out};
      6: return {7'd0, bist_done};
      default: return {7'd0, bist_fail};
    endcase
  endfunction

  task automatic sample_pins();
    logic [7:0] value;
    for (int pin = 0; pin < PINS; pin++) begin
      value = pin_value(pin);
      if ($isunknown(value)) begin
        if (unknown_count[pin] == 0) begin
          first_unknown_ns[pin] = $realtime;
          first_unknown_value[pin] = value;
        end
        unknown_count[pin]++;
      end
    end
  endtask

  // Pins are sampled at every core_clk edge and at every change, so a value
  // that turns unknown between edges is seen as well as one that stays so.
  always @(posedge core_clk or negedge core_clk) begin
    if (window_open) begin
      sample_pins();
    end
  end

  always @(sym_clk or sym_valid or sym_start or sym_err or sym_data or scan_out or bist_done or bist_fail) begin
    if (window_open) begin
      sample_pins();
    end
  end

  // reset values: the interface chapter holds every output low during reset
  always @(posedge core_clk) begin
    if (!rst_n && !reset_checked && $realtime + CORE_HIGH_NS + CORE_LOW_NS > RESET_NS) begin
      reset_checked = 1'b1;
      for (int pin = 0; pin < PINS; pin++) begin
        report(pin_value(pin) === 8'd0, $sformatf("%s low at the end of reset", pin_name(pin)),
               $sformatf("%s is %b at %0.3f ns", pin_name(pin), pin_value(pin), $realtime));
      end
    end
  end

  // mode specific observations
  int  sym_clk_rises = 0;
  int  frame_starts = 0;
  int  valid_words = 0;
  int  bist_done_cycle = -1;
  bit  bist_fail_seen = 1'b0;
  bit  bist_done_fell = 1'b0;
  bit  busy_seen = 1'b0;

  // frame words go to +frames=FILE, to compare this reading of the RTL with the model
  string frames_name = "";
  int    frames_file = 0;

  always @(posedge sym_clk) begin
    if (window_open) begin
      sym_clk_rises++;
      if (sym_valid === 1'b1) begin
        valid_words++;
        if (frames_file != 0) begin
          $fdisplay(frames_file, "%b %b %02h", sym_start, sym_err, sym_data);
        end
      end
      if (sym_start === 1'b1) begin
        frame_starts++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (window_open) begin
      if (bist_done === 1'b1 && bist_done_cycle < 0) begin
        bist_done_cycle = cycles_after_reset;
      end
      if (bist_done !== 1'b1 && bist_done_cycle >= 0) begin
        bist_done_fell = 1'b1;
      end
      if (bist_fail === 1'b1) begin
        bist_fail_seen = 1'b1;
      end
      if (bist_done === 1'b1) begin
        busy_seen = 1'b1;
      end
    end
  end

  // stimulus: each op starts at a falling edge of smp_clk
  task automatic run_stream();
    logic [31:0] word;
    for (int i = 0; i < STIM_WORDS; i++) begin
      word = stim_words[i];
      case (word[31:24])
        OP_BYTE: begin
          smp_valid = 1'b1;
          smp_data = word[7:0];
          stim_bytes++;
          @(negedge smp_clk);
        end
        OP_IDLE: begin
          smp_valid = 1'b0;
          smp_data = 8'h00;
          repeat (word[23:0]) @(negedge smp_clk);
        end
        default: begin
          // the end op, and any op of the case format that this bench does not drive
          smp_valid = 1'b0;
          smp_data = 8'h00;
          stream_ended = (word[31:24] == OP_END);
          return;
        end
      endcase
    end
  endtask

  // The file is read word by word: $readmemh would warn on every file shorter
  // than the array, and a missing file must fail the run.
  task automatic read_stimulus();
    int file;
    int words;
    file = $fopen(stim_name, "r");
    report(file != 0, "stimulus file read", $sformatf("cannot open %s", stim_name));
    if (file == 0) begin
      return;
    end
    words = 0;
    while (words < STIM_WORDS && $fscanf(file, "%h", stim_words[words]) == 1) begin
      words++;
    end
    $fclose(file);
    $display("INFO %s: %0d stimulus words read from %s", mode, words, stim_name);
  endtask

  initial begin : stimulus
    @(posedge rst_n);
    @(negedge smp_clk);
    if (stim_name != "") begin
      run_stream();
    end
  end

  // run
  initial begin : main
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("stim=%s", stim_name));
    void'($value$plusargs("cycles=%d", run_cycles));
    if ($value$plusargs("frames=%s", frames_name)) begin
      frames_file = $fopen(frames_name, "w");
    end
    for (int i = 0; i < STIM_WORDS; i++) begin
      stim_words[i] = {OP_END, 24'd0};
    end
    if (stim_name != "") begin
      read_stimulus();
    end

    // Icarus 13 cannot take a case statement on a string
    if (mode == "bist") begin
      func_mode = 1'b0;
      bist_run = 1'b1;
      bist_mode = 1'b1;
    end else if (mode == "scan") begin
      func_mode = 1'b0;
      scan_mode = 1'b1;
      scan_en = 1'b0;
    end else if (mode != "func") begin
      report(1'b0, "mode", $sformatf("unknown mode %s", mode));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    $display("INFO %s: %0d core cycles after a %0.0f ns reset", mode, run_cycles, RESET_NS);

    // Reset falls at time 0, after every process has started, so that flops
    // whose gated clocks do not run still see its edge, as on silicon.
    #0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    wait (cycles_after_reset == SYM_CLK_START_CYCLES);
    window_open = 1'b1;
    sample_pins();

    wait (cycles_after_reset == run_cycles);
    sample_pins();
    window_open = 1'b0;
    finish_run();
  end

  task automatic finish_run();
    report(reset_checked, "reset values seen", "the run ended before reset was released");
    for (int pin = 0; pin < PINS; pin++) begin
      report(unknown_count[pin] == 0, $sformatf("%s never unknown", pin_name(pin)),
             $sformatf("%0d unknown samples, the first %b at %0.3f ns", unknown_count[pin],
                       first_unknown_value[pin], first_unknown_ns[pin]));
    end
    $display("INFO %s: %0d stimulus bytes driven, end op reached %0d, %0d sym_clk periods, %0d frame words, %0d frames",
             mode, stim_bytes, stream_ended, sym_clk_rises, valid_words, frame_starts);
    // the pins must have carried live values, or the checks above prove little
    if (func_mode) begin
      report(sym_clk_rises > 0, "sym_clk toggles", "no rising edge of sym_clk");
      report(busy_seen, "a block was processed (bist_done high)", "bist_done never rose");
      report(bist_fail_seen, "an MMSE phase ran (bist_fail high)", "bist_fail never rose");
      report(valid_words > 0, "frame words sent", "sym_valid never rose");
    end
    if (bist_run) begin
      report(bist_done_cycle >= 0 && bist_done_cycle <= BIST_CYCLES + BIST_SYNC_CYCLES,
             "bist_done rises in time", $sformatf("bist_done rose at cycle %0d after reset, -1 for never",
                                                  bist_done_cycle));
      report(!bist_done_fell, "bist_done stays high", "bist_done fell while bist_mode is high");
      report(!bist_fail_seen, "bist_fail stays low", "bist_fail rose: a memory returned a wrong word");
      $display("INFO bist: bist_done rose %0d core cycles after reset", bist_done_cycle);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
