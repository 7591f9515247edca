`timescale 1ps/1ps

// Schedule of three blocks at the status pins (the interface chapter, Status
// outputs): with bist_mode low, bist_done is high from the cycle after a
// block's acceptance until its processing ends, and bist_fail is high while
// its MMSE phase runs. The bench counts the cycles of each.
//
// Stream: 200 ns reset; configuration packets users = 2 and update_shift = 2;
// sample packet 0; a configuration packet users = 3; sample packets 1 and 2.
// Every sample packet is at CP 0 with random data, and T_last of packets 1
// and 2 lies 36,000 core_clk cycles after that of the packet before. Block 1
// has a different U from block 0, so its processing starts with a clear
// (the interface chapter, Channel estimates and training); blocks 0 and 2
// have none. The frame of each block shows its U at the pins: U x 128 words
// from T_last + 40,000 (the interface chapter, Symbol port and Latency).
module tb_schedule #(
  parameter int LANES = 2
);

  `include "fde_chip_stream.svh"

  localparam int BLOCKS = 3;
  localparam int BLOCK_USERS [BLOCKS] = '{2, 3, 3};
  localparam bit BLOCK_CLEAR [BLOCKS] = '{1'b0, 1'b1, 1'b0};
  localparam logic [31:0] BLOCK_SEED [BLOCKS] = '{32'h0BAD_F00D, 32'h1357_9BDF, 32'h2468_ACE0};
  // block busy rises at its pin some cycles after T_last; the locked bench allows 4 to 12
  localparam longint BUSY_RISE_MIN = 4;
  localparam longint BUSY_RISE_MAX = 12;
  // processing takes at most 35,990 cycles (the interface chapter, Latency)
  localparam longint PROCESS_MAX = 35990;
  localparam longint LATENCY_CYCLES = 40000;
  localparam int WORDS_PER_USER = 128;
  localparam longint WORD_CYCLES = 4;
  localparam longint WATCHDOG_CYCLES = 160000;

  // runs of bist_done and bist_fail high, sampled mid-cycle
  int busy_runs = 0;
  int mmse_runs = 0;
  longint busy_start [BLOCKS];
  longint busy_length [BLOCKS];
  longint mmse_start [BLOCKS];
  longint mmse_length [BLOCKS];
  bit prev_done = 1'b0;
  bit prev_fail = 1'b0;
  bit status_on = 1'b0;

  // frames: a word is taken where sym_clk fell
  int frames = 0;
  longint frame_start [BLOCKS];
  int frame_words [BLOCKS];
  bit frame_sym_clk = 1'b0;

  always @(negedge core_clk) begin
    if (status_on && frame_sym_clk && !sym_clk && sym_valid) begin
      if (sym_start) begin
        if (frames < BLOCKS) begin
          frame_start[frames] = core_edges;
          frame_words[frames] = 0;
        end
        frames++;
      end
      if (frames == 0)
        fail("a frame word came before any sym_start");
      else if (frames <= BLOCKS)
        frame_words[frames - 1]++;
    end
    frame_sym_clk = sym_clk;
  end

  always @(negedge core_clk) begin
    if (status_on) begin
      if (bist_done && !prev_done) begin
        if (busy_runs < BLOCKS) begin
          busy_start[busy_runs] = core_edges;
          busy_length[busy_runs] = 0;
        end
        busy_runs++;
      end
      if (bist_done && busy_runs <= BLOCKS)
        busy_length[busy_runs - 1]++;
      if (bist_fail && !prev_fail) begin
        if (mmse_runs < BLOCKS) begin
          mmse_start[mmse_runs] = core_edges;
          mmse_length[mmse_runs] = 0;
        end
        mmse_runs++;
      end
      if (bist_fail && mmse_runs <= BLOCKS)
        mmse_length[mmse_runs - 1]++;
      if (bist_fail && !bist_done)
        fail("bist_fail (MMSE phase) is high while bist_done (block busy) is low");
    end
    prev_done = bist_done;
    prev_fail = bist_fail;
  end

  // the per-block checks need one packet, busy time, MMSE phase and frame per block
  task automatic report();
    longint delay;
    if (packets_ended != BLOCKS || busy_runs != BLOCKS || mmse_runs != BLOCKS || frames != BLOCKS) begin
      fail($sformatf("%0d sample packets, %0d busy times, %0d MMSE phases and %0d frames for %0d blocks",
                     packets_ended, busy_runs, mmse_runs, frames, BLOCKS));
      return;
    end
    for (int b = 1; b < BLOCKS; b++)
      if (packet_tlast[b] - packet_tlast[b - 1] != SPACING_CORE_CYCLES)
        fail($sformatf("T_last of block %0d is %0d cycles after that of block %0d, not %0d",
                       b, packet_tlast[b] - packet_tlast[b - 1], b - 1, SPACING_CORE_CYCLES));
    for (int b = 0; b < BLOCKS; b++) begin
      delay = busy_start[b] - packet_tlast[b];
      if (delay < BUSY_RISE_MIN || delay > BUSY_RISE_MAX)
        fail($sformatf("bist_done rose %0d cycles after T_last of block %0d, not %0d to %0d",
                       delay, b, BUSY_RISE_MIN, BUSY_RISE_MAX));
      if (mmse_start[b] <= busy_start[b] || mmse_start[b] + mmse_length[b] > busy_start[b] + busy_length[b])
        fail($sformatf("the MMSE phase of block %0d lies outside its busy time", b));
      if (frame_start[b] - packet_tlast[b] != LATENCY_CYCLES)
        fail($sformatf("the frame of block %0d starts %0d cycles after T_last, not %0d",
                       b, frame_start[b] - packet_tlast[b], LATENCY_CYCLES));
      if (frame_words[b] != BLOCK_USERS[b] * WORDS_PER_USER)
        fail($sformatf("the frame of block %0d has %0d words, not %0d for U = %0d",
                       b, frame_words[b], BLOCK_USERS[b] * WORDS_PER_USER, BLOCK_USERS[b]));
      if (busy_length[b] > PROCESS_MAX)
        fail($sformatf("block %0d is busy for %0d cycles, more than %0d", b, busy_length[b], PROCESS_MAX));
      $display("FIGURE lanes %0d block %0d users %0d clear %0d mmse_cycles %0d block_cycles %0d",
               LANES, b, BLOCK_USERS[b], BLOCK_CLEAR[b], mmse_length[b], busy_length[b]);
      $display("INFO block %0d: bist_done rose %0d cycles after T_last, bist_fail %0d cycles after bist_done",
               b, delay, mmse_start[b] - busy_start[b]);
    end
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("PASS tb_schedule lanes %0d", LANES);
    else
      $display("FAIL tb_schedule lanes %0d: %0d checks failed", LANES, failures);
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: the run did not end within %0d core_clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
    chip_reset();
    status_on = 1'b1;
    send_config(FIELD_USERS, 16'(BLOCK_USERS[0]));
    send_config(FIELD_UPDATE_SHIFT, 16'd2);
    send_sample_packet(smp_edges + SAMPLE_PACKET_BYTES + 1, BLOCK_SEED[0]);
    send_config(FIELD_USERS, 16'(BLOCK_USERS[1]));
    send_sample_packet(packet_last_smp_edge[0] + SPACING_SMP_CYCLES, BLOCK_SEED[1]);
    send_sample_packet(packet_last_smp_edge[1] + SPACING_SMP_CYCLES, BLOCK_SEED[2]);
    wait_tlast(BLOCKS - 1);

    // the last block's processing ends within 35,990 cycles of its acceptance
    wait_core_edge(packet_tlast[BLOCKS - 1] + ACCEPT_CYCLES + PROCESS_MAX + BUSY_RISE_MAX);
    if (bist_done)
      fail("bist_done is still high 35,990 cycles after the last block's acceptance");
    wait_core_edge(packet_tlast[BLOCKS - 1] + LATENCY_CYCLES
                   + BLOCK_USERS[BLOCKS - 1] * WORDS_PER_USER * WORD_CYCLES + BUSY_RISE_MAX);
    report();
    finish_run();
  end

endmodule
