Run 6: setup repair by sizing only
==================================

The placement stage's setup repair now runs with ``-skip_buffering``: sizing,
pin swaps and cloning, no rebuffering. On the run 4 netlist and scan
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 6
   * - Placed WNS, ``core_clk`` (ns)
     - -1.69
     - -0.20
   * - Failing ``core_clk`` endpoints
     - 7
     - 4
   * - TNS, all groups (ns)
     - --
     - -21.7

The four failing endpoints are the first bits of the normalizer's shift count
(-0.20 ns) and one partial product of the solver's multiplier (-0.01 ns). The
placed trial gate of -0.43 ns holds. The routed target of +0.15 ns needs the
normalizer's sign detection moved a stage earlier, which is open.
