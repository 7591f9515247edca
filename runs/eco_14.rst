Run 14: post-route repair, free-form fill, scan and clock fixes
===============================================================

Run 14 ran the flow files of commit 4c523e4 (``make gds`` to the GDS,
``build/flow_r14``) from synthesis; its post-route repair ran
``flow/eco.tcl`` of commit 6f7b0c2, which differs only in not naming the
round. Against run 13 it changes:

- the scan stitch ends no piece on a synchronizer, so the sample reset
  synchronizer's first stage no longer feeds the lockup latch;
- the clock-tree stage gives each tree-buffer net over 8 loads one buffer
  for each group of at most 8 loads, and balances the symbol port's
  registers as a group;
- the spare groups also cover the soft-blocked gaps between memories;
- a post-route repair stage (``make eco``, ``flow/eco.tcl``) on extracted
  parasitics;
- the routed reports read one SPEF per corner (``flow/extract_final.tcl``);
- Metal fill cut from the free region where the fixed patterns fall short.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 13
     - Run 14
   * - Clock tree: setup WNS after repair (slow, placement parasitics)
     - ns
     - -0.34
     - -0.58
   * - Clock tree: hold after repair
     - ns
     - +0.10
     - +0.10
   * - Clock tree: memory advance (slow, placement parasitics)
     - ns
     - 0.75
     - 0.79
   * - Clock tree: buffers added on nets over 8 loads
     - count
     - --
     - 134
   * - Global route: overflow after 25 rounds
     - gcells
     - 3
     - 1
   * - Global route stage
     - s
     - 410 (route only)
     - 455 (whole stage)
   * - Detailed route stage, two antenna rounds
     - s at 10 threads
     - 3,794
     - 4,547
   * - Antenna nets after the route stage
     - nets
     - 3
     - 1
   * - Post-route repair stage
     - s at 10 threads
     - --
     - 3,604

Post-route repair
-----------------

Figures of ``flow/eco.tcl`` (``reports/5_3_eco_run14.txt``), both corners
loaded, ``func`` mode. The estimates after ``repair_timing`` give the nets
that the repair built no wire.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - Before repair (extracted)
     - -3.73
     - -271.51
     - -0.36
     - 662 / 339
   * - After ``repair_design``
     - -3.44
     - -121.52
     - -0.36
     - 157 / 204
   * - After ``repair_timing`` (estimate)
     - -0.27
     - -2.19
     - +0.10
     - 153 / 193
   * - After the round (extracted)
     - -2.41
     - -413.93
     - -0.05
     - 273 / 187

The repair added 226 buffers for slew, capacitance and fanout, resized 519
cells, and added 615 hold buffers. Legalization moved only the 1,661 new
and resized cells; 3,370 nets changed and 2,529 routed wires were removed.
The detailed router's first pass touched the whole die (19,758 violations
in iteration 0 on run 13's database), and no antenna net was left.

The estimate after ``repair_timing`` is optimistic: the resizer takes the
extracted parasitics for the nets it keeps and none for the nets it builds
(estimated parasitics beside a SPEF stop it, EST-0104). The worst path of
the round runs through ``fanout40195``, a ``sg13g2_buf_1`` that the repair
added, which drives 0.66 pF of routed wire in 2.78 ns
(``reports/6_final_timing_run14.txt``). A second round (``make eco2``)
reads that wire.

Second round
------------

``make eco2`` runs the same repair on ``5_3_eco.odb``. On run 14 it
was run by hand with the target's commands at 6 threads, beside the
sign-off run; the final database and the sign-off run below are of the
first round.

Flow reports of the final database
----------------------------------

``flow/final_reports.sh`` on run 14's ``6_final.odb``
(``reports/6_final_timing_run14.txt``, ``reports/6_final_clock_run14.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup WNS (ns)
     - -2.41
     - +1.94
     - +2.41
   * - Hold WNS (ns)
     - +0.03
     - -0.01
     - -0.05
   * - Memory advance over the registers' mean (ns)
     - 0.650
     - 0.407
     - 0.262
   * - Worst clock-pin edge (ns)
     - 0.243
     - 0.145
     - 0.087

The plan's memory advance is judged at the slow corner (0.5 to 1.0 ns); the
clock-pin edge at the typical corner (150 ps). Spare distance passes (worst
115.2 um); utilization passes.

On run 13's final database the SPEF-reading report gave -4.35 ns of setup
where sign-off gave -4.14 ns, on the same path; the earlier report, which
extracted without reading the result, gave +1.34 ns.

Second round figures
--------------------

``flow/eco.tcl`` with ``ECO_STAGE=5_4_eco`` on run 14's ``5_3_eco.odb``
(6 threads, ``func`` mode, both corners loaded, extracted after the round).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - After the first round (extracted)
     - -2.41
     - -413.93
     - -0.05
     - 273 / 187
   * - After the second round (extracted)
     - -1.43
     - -44.14
     - -0.03
     - 183 / 153

The second round's database went through no final, GDS or sign-off stage.

Sign-off run
------------

``signoff run signoff/fde_chip.toml -D flow=build/flow_r14 --record -j 14``
on run 14's first-round final database and GDS. The machine stopped while
drc, lvs, routing and ir were running, so those four, goals and record
gave no verdict and ``runs/signoff.csv`` was not rewritten. The items that
reported are in ``reports/signoff_run14.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, antenna, crossings,
       equiv, placement, parasitics, corners, gatesim (24 of 24), grid,
       constrained, sdc, exceptions, macros, power
     - pass
   * - slack
     - 47 of 60: ``func`` slow setup -2.152 ns (484 endpoints); ``func``
       fast hold -0.011 ns (3 endpoints); ``bist_done`` output -1.45 ns;
       ``shift`` sample inputs -4.98 ns and ``scan_in[3]`` hold -2.71 ns
   * - electrical
     - 10 of 28: 254 slew pins and 161 capacitance pins at the slow corner
   * - clocks
     - 19 of 21: port skew 0.64 ns against 0.5 ns
   * - mutants
     - 25 of 30 (83.3%, bar 85%)
   * - drc, lvs, routing, ir, goals, record
     - no verdict (machine stopped)
