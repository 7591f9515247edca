Run 3: setup repair at placement
================================

The placement stage ran ``repair_timing -setup`` after ``repair_design`` on the
run 2 netlist, before legalization. The resizer reported::

    [INFO RSZ-0094] Found 149 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 29 out of 149 (20.00%) violating endpoints...
    [INFO RSZ-0040] Inserted 97 buffers.
    [INFO RSZ-0051] Resized 272 instances: 272 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Placed WNS, ``core_clk`` (ns)
     - -0.97
     - -0.50
   * - TNS, all groups (ns)
     - -76.3
     - -27.4
   * - Failing ``core_clk`` endpoints
     - 192
     - 71

The worst paths left are the slicer's partial products (-0.50 ns), the
solver's multiplier (-0.45 ns), a slice input register behind the arbiter
(-0.38 ns) and the channel update's error sum (-0.31 ns). They are logic depth
in one stage, so they are fixed in the RTL. The setup repair stays in the
placement stage.
