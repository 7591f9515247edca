Run 9: clock trees and their balance
====================================

Run 9 built the clock trees on the run 8 placement (core 2,495 um, pin
channels 100 um) with spare groups added. The figures are the slow corner
with placement parasitics, one corner a session (``flow/timing_report.tcl``,
``flow/clock_report.tcl``), in ``func``.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` registers, 5% to 95% (ns)
     - min to max (ns)
     - Memory advance (ns)
   * - TritonCTS as built, gates at its leaves
     - 3.23 to 4.40
     - 3.08 to 4.47
     - 0.09
   * - repeaters every 300 um instead of 100 um
     - 3.23 to 4.40
     - 3.08 to 4.47
     - 0.09
   * - gated subtrees moved to the main-tree nets, within 0.8 mm
     - 3.32 to 3.81
     - 3.18 to 3.95
     - 0.71

With repeaters every 100 um the same tree had 0.5 ns more insertion delay.
After setup and hold repair the slow corner read -0.27 ns (the solver's
multiplier stage 2, a ripple carry of 25 stages behind 0.55 ns of clock
skew against it) and hold +0.13 ns; the fast corner +0.10 ns hold.

Two faults showed at the typical corner: clock pins of isolated registers
(the spare flops, the memories) saw 0.5 ns edges, and the symbol port's hold
check named a launch that never happens (``-hold 1``). Both are mended in
run 10. The global route of run 9 did not end within 65 rounds and was
stopped.
