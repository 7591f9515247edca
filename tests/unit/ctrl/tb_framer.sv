`timescale 1ps/1ps

module tb_framer;

  import fde_pkg::*;

  localparam int CORE_HIGH = 4348;
  localparam int CORE_LOW = 4347;
  localparam int SMP_HALF = 10000;
  localparam int TAG_SAMPLE = 8'hA5;
  localparam int TAG_CONFIG = 8'h3C;

  logic smp_clk;
  logic smp_rst_n;
  logic smp_valid;
  logic [7:0] smp_data;
  logic clk;
  logic rst_n;
  logic inhibit;
  logic fifo_valid;
  logic [7:0] fifo_byte;
  logic fifo_sop;
  logic fifo_ovf;
  logic fifo_eop;
  logic fifo_read;
  mem_req_t [NUM_MEMS-1:0] mem_req;
  logic blk_event;
  logic blk_bank;
  blk_cfg_t blk_cfg;
  logic blk_frame_err;
  logic blk_dropped;
  logic [3:0] blk_age;
  logic blk_accepted;

  fde_smp_rx u_smp_rx (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .fifo_valid(fifo_valid),
    .fifo_byte (fifo_byte),
    .fifo_sop  (fifo_sop),
    .fifo_ovf  (fifo_ovf),
    .fifo_eop  (fifo_eop),
    .fifo_read (fifo_read)
  );

  fde_framer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .inhibit      (inhibit),
    .fifo_valid   (fifo_valid),
    .fifo_byte    (fifo_byte),
    .fifo_sop     (fifo_sop),
    .fifo_ovf     (fifo_ovf),
    .fifo_eop     (fifo_eop),
    .fifo_read    (fifo_read),
    .mem_req      (mem_req),
    .blk_event    (blk_event),
    .blk_bank     (blk_bank),
    .blk_cfg      (blk_cfg),
    .blk_frame_err(blk_frame_err),
    .blk_dropped  (blk_dropped),
    .blk_age      (blk_age),
    .blk_accepted (blk_accepted)
  );

  // expected events, in order
  typedef struct {
    string    name;
    logic     frame_err;
    logic     dropped;
    logic     accept;
    logic     check_data;
    int       cp;
    blk_cfg_t cfg;
    int       packet;
  } event_t;

  event_t expected [$];
  logic [7:0] payloads [int][$];
  logic [63:0] memory [4][MEM_WORDS];
  logic core_stopped;
  int core_edges;
  int errors;
  int events_seen;
  int data_checks;
  int packets_sent;
  int last_byte_edge;
  int eop_edge;
  int byte_edge_at_eop;
  logic expected_bank;
  logic pending_accept;
  logic processing_bank;
  logic processing_valid;
  logic bank_released;
  int release_wait;
  event_t current;

  // clocks
  initial begin
    clk = 1'b0;
    core_stopped = 1'b0;
    forever begin
      #CORE_LOW;
      if (!core_stopped) begin
        clk = 1'b1;
      end
      #CORE_HIGH;
      clk = 1'b0;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #3331;
    forever begin
      #SMP_HALF;
      smp_clk = ~smp_clk;
    end
  end

  // receive memories
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (mem_req[m].en && mem_req[m].we) begin
        memory[m][mem_req[m].addr] <= mem_req[m].wdata;
      end
    end
  end

  // a fixed block record check and the answer of the sequencer
  always @(posedge clk) begin
    core_edges = core_edges + 1;
    blk_accepted <= 1'b0;

    // acceptance of entries by the framer's input register
    if (fifo_valid && fifo_read) begin
      if (fifo_eop) begin
        eop_edge = core_edges;
        byte_edge_at_eop = last_byte_edge;
      end else begin
        last_byte_edge = core_edges;
      end
    end

    for (int m = 0; m < NUM_MEMS; m++) begin
      if (mem_req[m].en && ((m > MEM_RX3) || inhibit)) begin
        $display("ERROR: framer request to memory %0d", m);
        errors++;
      end
    end

    if (blk_event && inhibit) begin
      $display("ERROR: event while inhibited");
      errors++;
    end else if (blk_event) begin
      events_seen++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected event at edge %0d", core_edges - 1);
        errors++;
      end else begin
        current = expected.pop_front();
        check_event(current);
        blk_accepted <= current.accept;
        if (current.accept) begin
          processing_bank = blk_bank;
          processing_valid = 1'b0;
          bank_released = 1'b0;
          release_wait = 0;
          pending_accept = current.check_data;
        end
        if (current.accept) begin
          expected_bank = !expected_bank;
        end
      end
    end

    // the bank of an accepted block is checked once the framer has let it go
    if (current.accept && !bank_released && !blk_event) begin
      release_wait++;
      if (!mem_req[2 * processing_bank].en && !mem_req[2 * processing_bank + 1].en) begin
        bank_released = 1'b1;
        processing_valid = 1'b1;
        $display("  bank %0d free %0d cycles after the event", processing_bank, release_wait);
        if (pending_accept) begin
          check_bank(processing_bank, current);
        end
      end
    end else if (processing_valid && (mem_req[2 * processing_bank].en || mem_req[2 * processing_bank + 1].en)) begin
      if (errors < 10) begin
        $display("ERROR: framer wrote bank %0d while it was processed", processing_bank);
      end
      errors++;
    end
  end

  task automatic check_event(input event_t e);
    int age_expected;
    age_expected = e.frame_err ? ((core_edges - 1) - byte_edge_at_eop) : 1;
    if ((blk_frame_err !== e.frame_err) || (blk_dropped !== e.dropped) || (blk_cfg !== e.cfg)
        || (blk_bank !== expected_bank) || (blk_age !== 4'(age_expected))) begin
      $display("ERROR: event %s: err=%0d dropped=%0d bank=%0d age=%0d cfg=%h, expected err=%0d dropped=%0d bank=%0d age=%0d cfg=%h",
               e.name, blk_frame_err, blk_dropped, blk_bank, blk_age, blk_cfg,
               e.frame_err, e.dropped, expected_bank, age_expected, e.cfg);
      errors++;
    end else begin
      $display("event %s: err=%0d dropped=%0d bank=%0d age=%0d", e.name, blk_frame_err, blk_dropped, blk_bank, blk_age);
    end
  endtask

  // words of a packet: even memory bytes 0 to 7 of an index, odd bytes 8 to 15
  task automatic check_bank(input logic bank, input event_t e);
    logic [63:0] word;
    int length;
    int base;
    int bad;
    length = payloads[e.packet].size();
    bad = 0;
    for (int index = 0; index < MEM_WORDS; index++) begin
      for (int half = 0; half < 2; half++) begin
        base = 16 * (index + e.cp) + 8 * half;
        word = '0;
        if (base + 8 <= length) begin
          for (int b = 0; b < 8; b++) begin
            word[8 * b +: 8] = payloads[e.packet][base + b];
          end
        end
        if (memory[2 * bank + half][index] !== word) begin
          if (bad < 4) begin
            $display("ERROR: %s bank %0d memory %0d word %0d is %h, expected %h",
                     e.name, bank, 2 * bank + half, index, memory[2 * bank + half][index], word);
          end
          bad++;
        end
      end
    end
    errors += bad;
    data_checks++;
  endtask

  // stimulus
  task automatic send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge smp_clk);
      smp_valid = 1'b1;
      smp_data = bytes[i];
    end
    @(negedge smp_clk);
    smp_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge smp_clk);
    end
  endtask

  task automatic config_packet(input int field, input int value, input int length);
    logic [7:0] bytes [$];
    bytes.push_back(8'(TAG_CONFIG));
    bytes.push_back(8'(field));
    bytes.push_back(8'(value));
    bytes.push_back(8'(value >> 8));
    while (bytes.size() > length + 1) begin
      void'(bytes.pop_back());
    end
    while (bytes.size() < length + 1) begin
      bytes.push_back(8'h55);
    end
    send(bytes);
    idle(2);
  endtask

  // a sample packet of the given payload length, with extra bytes after it
  task automatic sample_packet(input int length, input int extra);
    logic [7:0] bytes [$];
    bytes.push_back(8'(TAG_SAMPLE));
    for (int i = 0; i < length + extra; i++) begin
      bytes.push_back(8'($urandom_range(0, 255)));
    end
    payloads[packets_sent] = bytes[1:length];
    packets_sent++;
    send(bytes);
    idle(2);
  endtask

  function automatic blk_cfg_t make_cfg(input int users, input int noise, input int kp, input int ki, input int mu, input int train);
    blk_cfg_t cfg;
    cfg.users = 2'(users);
    cfg.noise_var = 16'(noise);
    cfg.kp_shift = 4'(kp);
    cfg.ki_shift = 4'(ki);
    cfg.update_shift = 4'(mu);
    cfg.train_blocks = 8'(train);
    return cfg;
  endfunction

  function automatic event_t make_event(input string name, input logic frame_err, input logic dropped, input logic accept,
                                        input logic check_data, input int cp, input blk_cfg_t cfg);
    event_t e;
    e.name = name;
    e.frame_err = frame_err;
    e.dropped = dropped;
    e.accept = accept;
    e.check_data = check_data;
    e.cp = cp;
    e.cfg = cfg;
    e.packet = packets_sent;
    return e;
  endfunction

  blk_cfg_t reset_cfg;
  blk_cfg_t new_cfg;

  initial begin
    errors = 0;
    events_seen = 0;
    data_checks = 0;
    packets_sent = 0;
    core_edges = 0;
    last_byte_edge = 0;
    byte_edge_at_eop = 0;
    expected_bank = 1'b0;
    processing_valid = 1'b0;
    bank_released = 1'b1;
    current.accept = 1'b0;
    inhibit = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;

    // power-up contents must never reach a block
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < MEM_WORDS; a++) begin
        memory[m][a] = {$urandom, $urandom};
      end
    end
    #200000;
    @(posedge clk);
    #1000;
    rst_n = 1'b1;
    @(posedge smp_clk);
    #1000;
    smp_rst_n = 1'b1;
    idle(4);

    reset_cfg = make_cfg(3, 1, 4, 9, 3, 4);

    // good block with the reset configuration and CP 3
    config_packet(4, 3, 3);
    expected.push_back(make_event("good", 1'b0, 1'b0, 1'b1, 1'b1, 3, reset_cfg));
    sample_packet(16 * (3 + 512), 0);

    // configuration fields; 0 users and 0 noise variance are taken as 1
    config_packet(0, 16'hFF00, 3);
    config_packet(1, 0, 3);
    config_packet(2, 16'hFA05, 3);
    config_packet(3, 16'hFFF7, 3);
    config_packet(5, 2, 3);
    new_cfg = make_cfg(1, 1, 5, 10, 7, 2);

    // unknown tag, then a short block that the sequencer discards
    send('{8'h77, 8'h01, 8'h02, 8'h03});
    idle(2);
    expected.push_back(make_event("short discarded", 1'b1, 1'b1, 1'b0, 1'b0, 3, new_cfg));
    sample_packet(1000, 0);

    // a tiny short block right after it, while the zero fill still runs
    config_packet(4, 1, 3);
    expected.push_back(make_event("tiny short", 1'b1, 1'b0, 1'b1, 1'b1, 1, new_cfg));
    sample_packet(56, 0);

    // bad configuration packets: field 6, too short, too long
    config_packet(6, 1, 3);
    config_packet(0, 2, 2);
    config_packet(0, 2, 4);
    expected.push_back(make_event("extra bytes", 1'b0, 1'b1, 1'b1, 1'b1, 1, new_cfg));
    sample_packet(16 * (1 + 512), 3);

    // the extra bytes mark the next block
    config_packet(1, 16'h1234, 3);
    new_cfg.noise_var = 16'h1234;
    expected.push_back(make_event("after extra", 1'b0, 1'b1, 1'b1, 1'b1, 1, new_cfg));
    sample_packet(16 * (1 + 512), 0);

    // overflow: the core clock stops for 1 us in the middle of a block
    expected.push_back(make_event("overflow", 1'b1, 1'b0, 1'b1, 1'b0, 1, new_cfg));
    fork
      sample_packet(16 * (1 + 512), 0);
      begin
        idle(3000);
        core_stopped = 1'b1;
        #1000000;
        core_stopped = 1'b0;
      end
    join
    idle(20);

    // a good block after the overflow carries no mark
    expected.push_back(make_event("good again", 1'b0, 1'b0, 1'b1, 1'b1, 1, new_cfg));
    sample_packet(16 * (1 + 512), 0);
    idle(50);

    // inhibit: nothing is accepted
    @(posedge clk);
    inhibit = 1'b1;
    sample_packet(16 * (1 + 512), 0);
    idle(50);

    if (expected.size() != 0) begin
      $display("ERROR: %0d events never came", expected.size());
      errors++;
    end
    $display("framer: %0d events, %0d bank checks, %0d errors", events_seen, data_checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
