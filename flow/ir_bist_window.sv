`timescale 1ns / 1ps

// A run of the bench with a VCD of one window, for flow/ir_bist.tcl.
// The simulation ends when the window closes, so the VCD's first and last
// times are the window's, which read_vcd takes as the run's duration.
//   +vcd=FILE                 the VCD; without it the run has no window
//   +from_ns=T +to_ns=T       a window in time, for a comparison run
// With +vcd and no times, the window is the bist run's first test, March C-
// on all srams: it opens when bist_mode first rises and closes when the bench
// records bist_done, after the bench's bist_cycles. The run ends there,
// before the bench's restarts of the test.
module ir_bist_window;

  fde_tb bench ();

  string vcd_name;
  bit dump = 1'b0;
  bit timed = 1'b0;
  longint from_ns;
  longint to_ns;
  longint open_ps;
  longint open_edge;

  task automatic open_window();
    open_ps = longint'($realtime * 1000.0);
    open_edge = bench.core_edges;
    $dumpfile(vcd_name);
    $dumpvars(0, bench.dut);
    $display("IR_BIST window opens at %0d ps, core cycle %0d", open_ps, open_edge);
  endtask

  task automatic close_window();
    $display("IR_BIST window %0d ps, %0d core cycles, bist_cycles %0d, bist_fail %0b, bench failures %0d",
             longint'($realtime * 1000.0) - open_ps, bench.core_edges - open_edge,
             bench.bist_cycles, bench.bist_fail, bench.failures);
    $dumpflush;
    $finish;
  endtask

  initial begin
    dump = $value$plusargs("vcd=%s", vcd_name);
    timed = $value$plusargs("from_ns=%d", from_ns) && $value$plusargs("to_ns=%d", to_ns);
    if (dump && timed) begin
      #(from_ns);
      open_window();
      #(to_ns - from_ns);
      close_window();
    end
  end

  always @(posedge bench.bist_mode)
    if (dump && !timed)
      open_window();

  // The bench fails the run itself when bist_done comes late or bist_fail
  // rises; this only closes the window.
  always @(posedge bench.bist_finished)
    if (dump && !timed)
      close_window();

endmodule
