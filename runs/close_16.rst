Run 16: repair on the global routes, shift-mode hold round, supply EM
=====================================================================

Run 16 ran the flow files of commit ec85a8e (``build/flow_r16``). The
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

Not run
-------

The post-route round had not ended at the commit of this record, so the
shift-mode round, the final database, the GDS and every sign-off group on
run 16 are not run here.

The clock report on the shift-hold database at the typical corner
(placement estimate) gives the worst clock-pin edge as 0.188 ns at
``u_sym_tx.sym_err``'s clock pin, against 150 ps. The register lies
480 um from the leaf buffer that it shares with ``sym_start`` and
``sym_valid``: the leaves of 3 did not separate it.
