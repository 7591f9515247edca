`timescale 1ps/1ps

// BIST entry while a block is processed or a frame goes out. The interface
// chapter, Memory BIST: while bist_mode is high the symbol outputs stay low,
// the test takes at most 5,300 cycles, and bist_fail stays low on a good
// memory; bist_mode may rise at any time. The run fails when the symbol
// outputs are not low from edge 6 after bist_mode's rise at its pad to the
// end of the run, 400 cycles after bist_done; when they change at an edge
// where sym_clk does not fall (the interface chapter, Symbol port); when
// bist_done is low at edge 5,300, rises before edge 5,120 or falls again; or
// when bist_fail is high with it. The simulator stops at any RTL assertion.
//
// Stream: 200 ns reset, a configuration packet with update_shift = 2 (users
// stays 3), two sample packets at CP 0 with random data whose T_last values
// lie 36,000 core_clk cycles apart. bist_mode then rises at one entry point:
//   +case=frame  +entry=N: N core_clk cycles after T_last of the first block
//   +case=phases +entry=N: N core_clk cycles after acceptance of the second block,
//                          N from 2, so that block busy rises at bist_done
//                          before the first 4 cycles of BIST, in which the
//                          status pins are free
// bist_mode rises at its pad 1 ns after the falling edge of core_clk that
// follows that edge. The first rising edge of core_clk after it is edge 1.
module tb_bist_entry #(
  parameter int LANES = 2
);

  `include "fde_chip_stream.svh"

  // Two synchronizer flops take bist_mode to the core at edge 2; the outputs
  // are loaded only where sym_clk falls, which comes within one sym_clk
  // period of 4 cycles. So the outputs are low from edge 6 at the latest.
  localparam longint LOW_EDGE_LIMIT = 6;
  localparam longint BIST_CYCLES = 5300;
  // March C- makes 10 operations on each of 512 words, one a cycle
  localparam longint BIST_MIN_CYCLES = 5120;
  // in the first 4 cycles of BIST the status pins are free (the interface chapter, Memory BIST)
  localparam longint BIST_SYNC_CYCLES = 4;
  // the outputs are watched for this long after bist_done, with bist_mode still high
  localparam longint HOLD_CYCLES = 400;
  // a frame of U = 3 is 384 words of 4 cycles, from T_last + 40,000
  localparam longint FRAME_FIRST = 40000;
  localparam longint FRAME_LAST = 41500;
  localparam longint PHASES_FIRST = 2;
  localparam longint PHASES_LAST = 36000;
  // block busy rises at its pin some cycles after T_last; the locked bench allows 4 to 12
  localparam longint BUSY_RISE_MIN = 4;
  localparam longint BUSY_RISE_MAX = 12;
  localparam longint WATCHDOG_CYCLES = 120000;
  localparam logic [31:0] SEED_FIRST = 32'h1357_9BDF;
  localparam logic [31:0] SEED_SECOND = 32'h2468_ACE0;

  string case_name = "";
  longint entry_offset = -1;
  longint rise_edge = 0;
  bit in_bist = 1'b0;
  longint last_active_edge = 0;
  bit done_seen = 1'b0;
  longint done_edge = 0;
  bit prev_done = 1'b0;
  longint busy_rise_edge [MAX_PACKETS];
  int busy_rises = 0;

  // block busy rises once per accepted block, before BIST
  always @(negedge core_clk) begin
    if (rst_n && bist_done && !prev_done && !in_bist && busy_rises < MAX_PACKETS) begin
      busy_rise_edge[busy_rises] = core_edges;
      busy_rises++;
    end
    prev_done = bist_done;
  end

  // BIST: symbol outputs, bist_done and bist_fail from the pad's rise on
  always @(negedge core_clk) begin
    longint edge_number;
    if (in_bist) begin
      edge_number = core_edges - rise_edge;
      if (symbol_outputs != 11'h000)
        last_active_edge = edge_number;
      if (!done_seen && bist_done && edge_number > BIST_SYNC_CYCLES) begin
        done_seen = 1'b1;
        done_edge = edge_number;
        if (done_edge < BIST_MIN_CYCLES)
          fail($sformatf("bist_done rose at edge %0d, before the %0d operations of March C-",
                         done_edge, BIST_MIN_CYCLES));
      end else if (!done_seen && edge_number == BIST_CYCLES)
        fail($sformatf("bist_done is low at edge %0d after the rise of bist_mode", BIST_CYCLES));
      else if (done_seen && !bist_done)
        fail("bist_done fell while bist_mode is high");
      if (done_seen && bist_fail)
        fail("bist_fail is high at the end of BIST");
    end
  end

  task automatic read_settings();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("entry=%d", entry_offset))
      entry_offset = -1;
    if (case_name == "frame") begin
      if (entry_offset < FRAME_FIRST || entry_offset > FRAME_LAST)
        fail($sformatf("+entry=%0d lies outside the frame, %0d to %0d", entry_offset, FRAME_FIRST, FRAME_LAST));
    end else if (case_name == "phases") begin
      if (entry_offset < PHASES_FIRST || entry_offset > PHASES_LAST)
        fail($sformatf("+entry=%0d lies outside the block, %0d to %0d", entry_offset, PHASES_FIRST, PHASES_LAST));
    end else
      fail($sformatf("+case=%s is neither frame nor phases", case_name));
  endtask

  // the state at the pad's rise, so that the sweep shows which phases it entered
  task automatic raise_bist(input longint entry_edge);
    if (core_edges > entry_edge)
      fail($sformatf("the entry edge %0d has passed", entry_edge));
    wait_core_edge(entry_edge);
    @(negedge core_clk);
    #1000;
    $display("ENTRY lanes %0d case %s entry %0d at %0d ps after core_clk edge %0d: phase %s, bist_done %0b, bist_fail %0b, sym_valid %0b",
             LANES, case_name, entry_offset, $time, core_edges, dut.u_core.phase.name(), bist_done, bist_fail, sym_valid);
    bist_mode = 1'b1;
    rise_edge = core_edges;
    in_bist = 1'b1;
  endtask

  task automatic check_stream();
    if (packets_ended != 2) begin
      fail($sformatf("%0d of 2 sample packets ended", packets_ended));
      return;
    end
    if (packet_tlast[1] - packet_tlast[0] != SPACING_CORE_CYCLES)
      fail($sformatf("T_last of the second block is %0d cycles after the first, not %0d",
                     packet_tlast[1] - packet_tlast[0], SPACING_CORE_CYCLES));
    for (int p = 0; p < 2; p++)
      if (busy_rises <= p || busy_rise_edge[p] < packet_tlast[p] + BUSY_RISE_MIN
          || busy_rise_edge[p] > packet_tlast[p] + BUSY_RISE_MAX)
        fail($sformatf("bist_done did not rise %0d to %0d cycles after T_last of block %0d, so the block was not accepted",
                       BUSY_RISE_MIN, BUSY_RISE_MAX, p));
  endtask

  task automatic finish_run();
    longint low_from;
    low_from = last_active_edge + 1;
    if (in_bist) begin
      $display("FIGURE low_from_edge %0d", low_from);
      $display("FIGURE bist_done_edge %0d", done_edge);
      if (low_from > LOW_EDGE_LIMIT)
        fail($sformatf("symbol outputs not low from edge %0d after the rise of bist_mode, last active at edge %0d",
                       LOW_EDGE_LIMIT, last_active_edge));
    end
    if (failures == 0)
      $display("PASS tb_bist_entry lanes %0d case %s entry %0d", LANES, case_name, entry_offset);
    else
      $display("FAIL tb_bist_entry lanes %0d case %s entry %0d: %0d checks failed",
               LANES, case_name, entry_offset, failures);
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: the run did not end within %0d core_clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
    longint reference;
    for (int p = 0; p < MAX_PACKETS; p++)
      busy_rise_edge[p] = -1;
    read_settings();
    if (failures != 0)
      finish_run();

    chip_reset();
    symbol_monitor_on = 1'b1;
    send_config(FIELD_UPDATE_SHIFT, 16'd2);
    send_sample_packet(smp_edges + SAMPLE_PACKET_BYTES + 1, SEED_FIRST);
    send_sample_packet(packet_last_smp_edge[0] + SPACING_SMP_CYCLES, SEED_SECOND);
    wait_tlast(1);

    if (case_name == "frame")
      reference = packet_tlast[0];
    else
      reference = packet_tlast[1] + ACCEPT_CYCLES;
    raise_bist(reference + entry_offset);

    // the monitor judges edge 5,300 before the loop leaves at edge 5,301
    while (!done_seen && core_edges - rise_edge <= BIST_CYCLES)
      @(negedge core_clk);
    repeat (HOLD_CYCLES) @(negedge core_clk);
    check_stream();
    finish_run();
  end

endmodule
