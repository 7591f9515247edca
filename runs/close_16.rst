Run 16: repair on the global routes, shift-mode hold round, supply EM
=====================================================================

Run 16 ran the flow files of commit ec85a8e (``build/flow_r16``) from
synthesis to the GDS. The
global-route stage ran twice: the first run stopped, and its fixes are in
that commit. Against run 15 it changes:

- the symbol port's registers hang on leaf buffers of at most 3;
- the global-route stage repairs design rules and setup on the global
  routes, then routes every net afresh;
- a repair step that the resizer stops with RSZ-0074 holds the named net
  ``dont_touch`` and runs again;
- the post-route round estimates hold buffers' nets on Steiner trees;
- a shift-mode hold round follows the post-route round (``make eco-shift``);
- the free-form metal fill takes strips from 1.0 um, the decks' least
  filler width.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 15
     - Run 16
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
     - 0.793
     - 0.793
   * - Clock tree: symbol-port registers
     - --
     - 11 on two leaf buffers
     - 11 on four leaf buffers
   * - Shift-mode hold: before and after repair
     - ns
     - -2.49, then +0.10
     - -2.49, then +0.10 (11 endpoints, 31 buffers)
   * - Global route: overflow
     - gcells
     - 0
     - 0, and 0 after the repair's fresh route
   * - Global route: setup WNS, TNS (global-route parasitics)
     - ns
     - -3.09
     - -3.69, -263.66
   * - Global route: after ``repair_design`` (319 buffers, 60 resized)
     - ns
     - --
     - -1.435 (the repair's own figure, symbol port and shift paths
       excluded), -244.5 TNS
   * - Global route: after setup repair (1,812 buffers, 1,292 resized)
     - ns
     - --
     - -0.637, 45 endpoints (the repair's own figure)
   * - Global route: after the fresh route of every net
     - ns
     - --
     - -1.70, TNS -34.38; hold -0.49
   * - Global route: antenna violations after repair
     - nets
     - --
     - 0 (655 before, 371 jumpers)
   * - Global route stage
     - s
     - 676
     - 3,343
   * - Detailed route stage, two antenna rounds
     - s at 10 threads
     - 4,975
     - 4,726
   * - Router violations, antenna nets after the route stage
     - --
     - 0, 1
     - 0, 2

The global-route stage's first run stopped twice over. Its hold repair on
the global routes had not ended its first pass over 1,508 endpoints after
35 minutes: each hold buffer reruns the global router over the whole die
(``updateDirtyRoutes`` under ``makeHoldDelay``). Hold is now left to the
post-route round. After the setup repair the incremental route left
overflow, and the antenna repair's reroutes spent 23 minutes in the maze
rounds and then stopped the stage (GRT-0232). The stage now routes every
net afresh after the repair and saves the repaired netlist first.

The worst path after the fresh route (``5_1_grt.odb``, slow corner,
global-route parasitics) ends at ``u_sram_rx0.ren_q``: its last gate, a
``sg13g2_nor2b_1``, drives 0.31 pF with a 3.95 ns edge. The fresh route
took this net on a longer path than the route that the repair judged.

Post-route round
----------------

Figures of ``flow/eco.tcl`` (``build/flow_r16/logs/5_3_eco.log``), both
corners loaded, ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - Run 15, before repair (extracted)
     - -3.83
     - -341.34
     - -0.23
     - 650 / 319
   * - Run 16, before repair (extracted)
     - -3.73
     - -87.47
     - -0.15
     - 247 / 223
   * - Run 16, after setup and hold repair (estimate)
     - -0.75
     - -26.82
     - +0.10
     - 210 / 215
   * - Run 16, after ``repair_design`` (estimate)
     - -1.66
     - -162.57
     - -0.07
     - 61 / 142

The first setup step stopped with RSZ-0074 on net ``_055872_`` (driver
``_134089_/Y``) 20 times. Holding the net ``dont_touch`` did not stop the
resizer from building that net's tree, so each repeat ended at the same
place; the second setup step stopped there too. The violating endpoints
fell from 208 to 160 in the first three attempts.

``repair_design`` worsened the estimated setup from -0.75 to -1.66 ns:
its new nets are estimated on Steiner trees.

Sign-off drc on the placed die
------------------------------

``signoff run signoff/fde_chip.toml --only drc`` ran on a GDS of run
16's shift-hold database (``4_1_shift_hold.odb``, no signal routing) with
decap placed as the global-route stage places it, filler, port pins, seal
ring and fill, streamed by ``flow/gds.py`` (``reports/signoff_run16_placed_drc.txt``).
The database was prepared by hand: ``filler_placement`` of the decap and
fill cells, fill cells removed, then ``flow/final.tcl`` and
``flow/gds.py``. Every rule passed, the density rules and the extra rules
included: no marker outside the kit's bond pads, and the 814 Pad.fR
markers where a bond pad meets its I/O cell, which sign-off does not
count. The run took 6,459 s. It does not judge signal routing or the
fill around it.

Supply electromigration
-----------------------

``make ir-bist`` on ``4_1_shift_hold.odb`` (BIST window, typical corner,
129.78 mW, 125.18 mW on the grid) wrote each supply net's segment
currents, and ``flow/checks/supply_em.py`` held each segment to 70% of the
technology LEF's DC limit with its real width or cut count.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst (% of DC limit)
     - Where
   * - Metal1
     - 48.81
     - VSS rail into a 0.26 um pin finger at (528.7, 1708.6) um
   * - Metal3, Metal4, Metal5
     - 11.45, 11.46, 11.45
     - VDD straps at x = 2962 to 2983 um, y = 1580 to 1630 um
   * - TopMetal1, TopMetal2
     - 7.82, 5.22
     - VSS and VDD near the west supply pads
   * - Via1 to Via4, TopVia1, TopVia2
     - 4.07 at most
     - --

The check passes. It has not run on a routed database: routing does not
change the supply grid, and the activity and power come from the same
netlist less the repair buffers.

After the post-route round
-------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - ``func`` round, after (extracted, both corners)
     - -2.00
     - -344.63
     - -0.07
     - 89 / 142
   * - ``shift`` round, before (extracted, ``shift`` mode)
     - -1.25
     - --
     - -0.54
     - 89 / 142
   * - ``shift`` round, after (extracted, ``shift`` mode)
     - -1.25
     - -2.29
     - -0.02
     - 89 / 142

The ``func`` round took TNS from -87.47 to -344.63 ns. The worst paths
after it start at ``u_bist_mode_sync.q``: its ``sg13g2_sdfrbpq_1`` drives
0.28 pF with a 1.79 ns edge, and ``repair_design`` hung a
``sg13g2_buf_1`` (``fanout42993``) on 0.31 pF of its net, which the
Steiner estimate had judged short. The ``shift`` round's hold repair
left 353 new cells to legalize, and its route ended with no router
violation and no antenna net.

Sign-off timing
---------------

``signoff run signoff/fde_chip.toml --only timing -D flow=build/flow_r16``
on the final database (``reports/signoff_run16_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 16
   * - slack
     - 43 of 57; ``func`` slow setup -2.009 ns, 269 endpoints
     - 52 of 57; ``func`` and ``bist`` slow setup -1.829 ns, 444
       endpoints, 253.5 ns in all
   * - hold, worst
     - ``func`` fast -0.047 ns; ``shift`` slow -0.47 ns at ``scan_en``
     - passes in every mode and corner (+0.010 ns)
   * - ``bist_done`` output bound
     - -0.53 ns
     - -1.208 ns
   * - electrical, slow corner
     - 107 slew, 117 capacitance pins
     - 63 slew, 124 capacitance pins
   * - clocks
     - 18 of 21: ``sym_err`` clock edge 152.9 ps (typical)
     - 18 of 21: ``sym_err`` clock edge 171.7 ps (typical); port skew
       passes
   * - parasitics, corners, constrained, exceptions, sdc
     - pass
     - pass

GDS
---

The GDS stage passed its own checks in 241 s. The lowest 800 um window
after zoned fill is 32.4% on Metal3, 35.0% on Metal4 and 39.2% on Metal5
(run 15: 26.1%, 31.0%, 37.9%). Metal2's global density is 42.4% (15.5%
drawn, 26.9% fill). The kit's density deck, run by hand on this GDS with
sign-off's arguments, found no marker in 1,181 s: every windowed minimum
and maximum from Metal1 to TopMetal2 passes, Metal2 and Metal3 included
(``reports/density_run16.txt``). The whole drc has not run on it.

Not run
-------

Sign-off drc, lvs, routing, antenna, ir, the function groups and the
record did not run on run 16's GDS: the GDS came 50 minutes before the end
of the session, and drc alone took 108 minutes on the placed die. The
supply EM check has not run on the final database.

The clock report on the shift-hold database at the typical corner
(placement estimate) gives the worst clock-pin edge as 0.188 ns at
``u_sym_tx.sym_err``'s clock pin. The register lies 480 um from the leaf
buffer that it shares with ``sym_start`` and ``sym_valid``: the leaves of 3
did not separate it.

Changes after this run
----------------------

Two flow changes follow run 16 and have not run through the whole flow:

- The clock-tree stage gives a symbol-port register over 300 um from its
  group's centre a leaf of its own, and hangs each leaf on the main-tree
  net that lands it nearest the group's mean. On a clock-tree database
  of the new flow at the placement estimate, ``sym_err``'s clock edge is
  0.063 ns at the typical corner (0.188 ns on run 16), the worst
  clock-pin edge is 0.112 ns, and the port registers' slow-corner
  arrivals span 3.44 to 3.63 ns (3.67 to 4.07 ns on run 16).
- A repair step that RSZ-0074 stops twice on one net also holds that
  net's driver ``dont_touch``.
