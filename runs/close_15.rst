Run 15: shift-mode hold, symbol-port leaves, post-route repair order, zoned fill
==============================================================================

Run 15 ran the flow files of commit cf0322f from synthesis to the detailed
route, and those of commit a5cb6a4 from the post-route repair to the
GDS (``build/flow_r15``). The flow files that the stages up to the detailed route read did
not change between the two commits. Against run 14 it changes:

- the constraints hold ``smp_valid``, ``smp_data`` and ``rst_n`` at the
  tester's fixed levels in ``shift`` mode;
- the symbol port's 11 registers hang on two leaf buffers of their own;
- a stage after the clock tree (``make shift-hold``) repairs hold with
  the ``shift`` constraints;
- the post-route repair runs setup and hold repair first, then
  ``repair_design`` with its new nets estimated on Steiner trees;
- Metal2 to Metal5 fill: 800 um windows under 30% take the free-form fill
  in their 400 um cells, and the free-form fill runs four passes on
  shifted grids.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 14
     - Run 15
   * - Clock tree: setup WNS after repair (slow, placement parasitics)
     - ns
     - -0.58
     - -0.58
   * - Clock tree: hold after repair
     - ns
     - +0.10
     - +0.10
   * - Clock tree: memory advance (slow, placement parasitics)
     - ns
     - 0.79
     - 0.793
   * - Clock tree: symbol-port registers
     - --
     - balanced one by one to 0.12 ns
     - 11 on two leaf buffers, 0.072 ns from the group's mean (estimate)
   * - Shift-mode hold: before and after repair
     - ns
     - not repaired
     - -2.49, then +0.10 (11 endpoints, 31 buffers)
   * - Global route: overflow
     - gcells
     - 1
     - 0
   * - Global route: setup WNS (global-route parasitics)
     - ns
     - --
     - -3.09
   * - Global route stage
     - s
     - 455
     - 676
   * - Detailed route stage, two antenna rounds
     - s at 10 threads
     - 4,547
     - 4,975
   * - Antenna nets after the route stage
     - nets
     - 1
     - 1

Post-route repair
-----------------

Figures of ``flow/eco.tcl`` (``build/flow_r15/logs/5_3_eco.log``), both
corners loaded, ``func`` mode. The post-route repair stage took 3,609 s at
10 threads.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - Before repair (extracted)
     - -3.83
     - -341.34
     - -0.23
     - 650 / 319
   * - After setup and hold repair (estimate)
     - -1.23
     - -45.80
     - +0.10
     - 580 / 279
   * - After ``repair_design`` (estimate)
     - -0.98
     - -93.59
     - -0.08
     - 117 / 148
   * - After the round (extracted)
     - -2.16
     - -180.24
     - -0.08
     - 127 / 137

Both setup repair steps stopped on their first pass with RSZ-0074: the
resizer found no global route from ``_093902_/Y`` to the second pin of net
``_025815_``, at (1926.0, 831.6) um, even on fresh global routes. The
stage reports such a stop and goes on; the repair gained what the steps had
done before it. Hold repair added 95 buffers; ``repair_design`` added 222
buffers and resized 113 cells. Legalization moved only the 1,414 new and
resized cells; 2,341 nets changed and 526 routed wires were removed. Two
antenna rounds left no router violation.

Against run 14's first round, the extracted figures after the round are
better by 0.25 ns of WNS, 234 ns of TNS, 146 slew and 50 capacitance
violations; hold is 0.03 ns worse. The gap between the estimate (-0.98 ns)
and the extraction (-2.16 ns) is the nets that the repair left on their
old routes plus the wires that detailed routing lengthens.

Fill
----

Lowest 800 um window of each metal on run 15's routed database (the GDS
stage on a DEF of ``5_2_route.odb``, before the post-route repair), drawn
metal and fill, as the GDS stage prints it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit pattern only
     - Zoned, one grid
     - Zoned, four grids
   * - Metal3
     - 17.7%
     - 24.1%
     - 26.0%
   * - Metal4
     - 20.3%
     - 30.0%
     - 31.1%
   * - Metal5
     - 21.4%
     - 37.8%
     - 38.0%

Metal2 takes the free-form fill everywhere. In the centre column its drawn
metal is 14.8% to 16.9% of an 800 um window and the fill adds 6.9% to
10.7%: the lowest windows stay near 24% to 25%. Four more grid offsets
added nothing. The kit's density deck on the one-grid GDS failed M2Fil.h
(5 windows) and M3Fil.h (4 windows), and passed Metal4 and Metal5.

Sign-off
--------

``signoff run signoff/fde_chip.toml -D flow=build/flow_r15 --only timing``
on run 15's final database (``reports/signoff_run15_timing.txt``). The
whole sign-off run did not fit the session after the post-route repair
stage was started three times; drc, lvs, routing, ir, the function
groups and the record are not run on run 15.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14 (whole run)
     - Run 15 (timing group)
   * - slack
     - 47 of 60; ``func`` slow setup -2.152 ns, 484 endpoints
     - 43 of 57; ``func`` slow setup -2.009 ns, 269 endpoints
   * - hold, worst
     - ``func`` fast -0.011 ns; ``shift`` -2.71 ns at ``scan_in[3]``
     - ``func`` fast -0.047 ns; ``shift`` slow -0.47 ns at ``scan_en``
   * - ``shift`` sample inputs
     - -4.98 ns
     - held by case analysis, no miss
   * - ``bist_done`` output bound
     - -1.45 ns
     - -0.53 ns
   * - electrical, slow corner
     - 254 slew, 161 capacitance pins
     - 107 slew, 117 capacitance pins
   * - clocks
     - 19 of 21: port skew 0.64 ns
     - 18 of 21: port skew passes; ``sym_err`` clock edge 152.9 ps at the
       typical corner against 150 ps
   * - parasitics, corners, constrained, exceptions, sdc
     - pass
     - pass

Flow reports of the final database (``flow/final_reports.sh``): memory
advance 0.713 ns at the slow corner (met), worst clock-pin edge 0.154 ns
at the typical corner (the clock report fails it), utilization and spare
distance pass. The congestion picture step failed: global routing ended with no
overflow, so the router wrote no congestion report, and the picture step
requires one.
Memory BIST IR on the detailed-routed database: ``reports/ir_bist_run15.txt``.

