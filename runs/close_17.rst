Run 17: symbol-port leaves, post-route repair on Steiner estimates
===================================================================

Run 17 (``build/flow_r17``) ran the flow files of commit 464191b from
synthesis to the detailed route, and those of commit 7db54c2 from the
post-route round on. Against run 16 it changes:

- the symbol port's registers hang on leaf buffers of at most 3, and a
  register over 300 um from its group's centre gets a leaf of its own;
- a repair step that RSZ-0074 stops twice on one net also holds the net's
  driver ``dont_touch``;
- in the post-route round every repair step estimates the nets that it
  changes on Steiner trees, and no setup step removes a buffer;
- in the post-route round, nets over the fanout limit of 8 only by their
  antenna diodes are held ``dont_touch`` through ``repair_design``;
- the post-route round repairs setup, then design rules, then setup again,
  and hold last.

The global-route stage ran once to its end. Its log was overwritten when
the stage was started again and stopped, so its figures below are those
that the log showed while the stage ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 16
     - Run 17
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
     - 11 on four leaf buffers
     - 11 on six leaf buffers; worst estimated arrival miss 0.222 ns
   * - Global route: setup WNS, TNS (global-route parasitics)
     - ns
     - -3.69, -263.66
     - -2.82, -253.39
   * - Global route: after ``repair_design``
     - ns
     - -1.435 (the repair's own figure)
     - -2.82, TNS -217.42 (global-route parasitics)
   * - Global route: end of the stage
     - ns
     - -1.70, TNS -34.38
     - -0.76, TNS -2.68
   * - Global route: overflow (congestion reports)
     - gcells
     - 0, and 0 after the repair's fresh route
     - 2 (1 each in two gcells beside ``u_sram_rx3``'s pins), the same after the fresh route
   * - Global route stage
     - s
     - 3,343
     - 4,834
   * - Detailed route stage, two antenna rounds
     - s at 10 threads
     - 4,726
     - 4,097
   * - Router violations, antenna nets after the route stage
     - --
     - 0, 2
     - 0, 2

Post-route round
----------------

Figures of ``flow/eco.tcl`` (``build/flow_r17/logs/5_3_eco.log``, excerpt in ``reports/5_3_eco_run17.txt``), both
corners loaded, ``func`` mode. "Estimate" marks figures in which the nets
that the round changed are estimated on Steiner trees and every other net
keeps its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - Run 16, before repair (extracted)
     - -3.73
     - -87.47
     - -0.15
     - 247 / 223
   * - Run 16, after the round (extracted)
     - -2.00
     - -344.63
     - -0.07
     - 89 / 142
   * - Run 17, before repair (extracted)
     - -3.49
     - -65.42
     - -0.15
     - 252 / 198
   * - Run 17, after setup repair (estimate; 241 cells resized, 169 pin swaps)
     - -0.31
     - -1.57
     - -0.15
     - 238 / 191
   * - Run 17, after ``repair_design`` (estimate; 101 buffers, 55 resized)
     - -0.31
     - -1.57
     - -0.15
     - 73 / 127
   * - Run 17, after setup and hold repair (estimate)
     - -0.29
     - -1.55
     - +0.10
     - 71 / 127
   * - Run 17, after the round (extracted, both corners)
     - -0.52
     - -7.56
     - +0.02
     - 86 / 113

Both setup steps ran to their end with no stop. On run 16 the same steps,
on trees built from the global routes, stopped on their first pass
(RSZ-0074 on net ``_055872_``). 34 nets that reach more than 8 loads only
with their antenna diodes were held out of ``repair_design``.

The round took 3,966 s at 10 threads. The detailed route of the 2,269
changed nets ended with no router violation; two antenna rounds took the
antenna nets from 36 to 3, and one net (``net27573``) is left in
``5_3_eco_antennas.rpt``. Utilization after the round is 53% (the
router's figure, decap and spares included).

The extracted result after the round is 1.48 ns better in setup than run
16's (-0.52 against -2.00 ns) and its TNS is 45 times smaller (-7.56
against -344.63 ns). The estimate had given -0.29 ns: the extracted wires
of the changed nets cost 0.23 ns on the worst path.

Sign-off on run 16's final database
-----------------------------------

The whole sign-off run on run 16's final database ran beside run 17 and
ended without a verdict after the ``sdc`` group: the kernel's
out-of-memory killer stopped one of its processes (12.0 GB) while two
flow runs ran beside it (``reports/signoff_run16_partial.txt``). The
groups that reported match ``reports/signoff_run16_timing.txt``, and
``crossings`` failed on a stale entry for the shift mode, which the
shift-mode constraints made empty. With that entry dropped, crossings
passes 10 of 10 on the same database. A later ``--only drc`` run was
stopped to keep memory for run 17's post-route round. ``--only lvs`` on
run 16's routed GDS passes 24 of 24 items in 3,420 s
(``reports/signoff_run16_lvs.txt``); the SRAM, the bond pad and the kit's
I/O cells are black boxes there.

Shift round, final database and GDS
-----------------------------------

The ``shift`` round (``5_4_shift_eco``) read hold -0.75 ns in ``shift``
on extracted wires and ended at +0.10 ns (estimate), with 359 cells
placed. Its two antenna rounds left one net, ``scan_en_core``, at a
Metal2 ratio of 322 against 200 at ``hold43160/A``. The final database
holds 53% utilization (the router's figure). The GDS stage took 278 s.

Sign-off on run 17
------------------

The whole run on run 17's final database (commit 19dbddc, ``-j 4``)
ended in 7,726 s with SIGNOFF FAIL: 24 groups pass, ``antenna`` and
``clocks`` fail, ``drc``, ``slack`` and ``electrical`` are open
(``reports/signoff_run17.txt``; worst paths per mode and corner in
``reports/signoff_run17_paths.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Run 17
   * - ``slack``
     - setup -0.342 ns at the slow corner in ``func`` and ``bist``, 22
       endpoints, 3.288 ns in all; ``bist_done``'s bound passes; hold
       passes in every mode and corner (+0.058 ns at the fast corner)
   * - ``clocks``
     - every clock item passes; the group fails only on the stale
       pending row of ``u_sym_tx.sym_err``'s clock edge
   * - ``electrical``
     - 67 slew and 94 capacitance pins over the limits at the slow corner
   * - ``antenna``
     - ``scan_en_core`` on Metal2 at ``hold43160/A``, ratio 322.12
       against 200
   * - ``drc``
     - 3 of 10 items; fill only: Metal2 to Metal5 fill off the 5 nm
       grid (27,881 markers), one Metal2 fill neck (M2Fil.a1), two
       Metal2 and one Metal4 fill spaces (M2Fil.b, M4Fil.b)
   * - ``lvs``
     - 24 of 24
   * - ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``ir``, ``power``,
       ``routing``, ``macros``, ``grid``
     - pass

The worst setup path runs from ``u_solver.u_msub.shift_p_3[0]`` to
``low_im_4[4]`` through 27 ``rebuffer`` cells that zigzag over 2.3 mm of
steps inside a box 150 um wide: 3.6 ns of delay between two points 32 um
apart. The global-route stage's ``repair_timing`` built them; the tree
database holds no ``rebuffer`` cell and the global-route database 1,872.
On the final database 29 such chains (622 buffers) have ends closer than
a quarter of their steps.

The electrical misses sit on long nets that detour round the SRAM
columns: ``place*`` buffers of ``sg13g2_buf_1`` on about 1.5 mm of wire
for 0.8 mm of half-perimeter, the SRAMs' data outputs (limit 64 fF) on
250 to 650 um of wire, and ``din_q`` registers into the SRAMs.

Run 17d: the drv round
----------------------

Run 17d (``build/flow_r17d``) takes run 17's ``shift``-round database
through the drv round (``5_5_drv``, flow files of commit e02c88f), then
filler and the GDS with the fill on the drawing grid
(``reports/5_5_drv_run17d.txt``):

- 29 rebuffer chains removed (622 buffers) before the fresh global
  route;
- 122 nets over a slew or capacitance limit on the extracted wires: 53
  drivers resized, 70 nets buffered at their drivers;
- setup by sizing (28 cells, 46 pin swaps) and hold (8 buffers);
- the wires of ``scan_en_core`` routed afresh; two antenna rounds (18
  and 5 diodes) leave no antenna net.

.. list-table::
   :header-rows: 1

   * - Point (flow's figures, both corners, ``func``)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance violations
   * - Before the round (extracted)
     - -3.31 (the symbol port's paths not yet set aside)
     - -32.20
     - +0.02
     - 86 / 113
   * - After the repair (estimate)
     - -0.20
     - -1.06
     - +0.10
     - 50 / 72
   * - After the round (extracted)
     - -0.32
     - -1.97
     - +0.09
     - 21 / 23

The round took 3,479 s at 10 threads. The GDS stage took 273 s; the
fill's own judgement kept every free-form piece on the 5 nm grid and
took out 6 Metal2 and 4 Metal4 pieces at a width or space fault.

Sign-off on run 17d
-------------------

The whole run on run 17d's final database (commit 6161041, ``-j 6``)
ended in 6,668 s with SIGNOFF OPEN: 27 groups pass, ``slack`` and
``electrical`` are open (``reports/signoff_run17d.txt``; worst paths per
mode and corner in ``reports/signoff_run17d_paths.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Run 17
     - Run 17d
   * - ``slack``: setup at the slow corner
     - -0.342 ns, 22 endpoints, 3.288 ns in all
     - -0.130 ns, 5 endpoints, 0.347 ns in all
   * - ``slack``: hold
     - passes, +0.058 ns at worst
     - passes, +0.115 ns at worst
   * - ``electrical``: slew / capacitance pins at the slow corner
     - 67 / 94
     - 2 / 5
   * - ``antenna``
     - one net
     - passes
   * - ``drc``
     - fill off the grid, four fill width or space faults
     - passes
   * - ``lvs``
     - 24 of 24
     - 24 of 24

The worst setup path on run 17d is ``u_sram_ch1``'s read path:
``A_DOUT[11]`` reaches ``rdata[11]`` through a ``sg13g2_mux2_2`` that
drives 418 fF of wire (0.99 ns, slew 1.33 ns) and a ``sg13g2_buf_8``
(0.69 ns). The mux's net stays under its capacitance limit, so the drv
round did not see it; a buffer at the mux, or a stronger mux, is the
next step. The remaining electrical pins are ``u_sram_rx1``'s
``A_DIN[46]`` and ``A_DIN[48]`` (0.697 and 0.673 ns against 0.595 ns)
and five drivers at 300 to 350 fF.

The global-route stage still strings the rebuffer chains; run 17d removes
them only after the route. A run from the global-route stage with the
chains taken out there has not been made.

Runs 17e and 17f: the drv_setup round
-------------------------------------

Runs 17e (``build/flow_r17e``) and 17f (``build/flow_r17f``) take run
17d's drv database (``5_5_drv.odb``) through a second drv round,
``5_6_drv_setup`` (flow files of commit 50c5ff5), then filler and the GDS.
The round repeats the drv steps and adds one: on the paths within
0.1 ns of setup at the slow corner, each stage over 0.5 ns of transition
on the extracted wires gets a driver sized for 0.25 ns or, where the kit
has no such size, a ``sg13g2_buf_8`` or ``sg13g2_buf_16`` at its driver.
Run 17f also runs the resizer's buffer removal on those paths ahead of
the round's global route; run 17e does not. Excerpts are in
``reports/5_6_drv_setup_run17e.txt`` and
``reports/5_6_drv_setup_run17f.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17e
     - Run 17f
   * - Buffer removal ahead of the global route
     - not run
     - 2 buffers removed, 3 cells resized, pins swapped on 38 cells;
       flow's setup -0.17 ns, TNS -0.73 ns (``func``, symbol port set
       aside)
   * - Nets over a slew or capacitance limit (extracted)
     - 8: 5 drivers resized, 3 buffered
     - 8: 5 drivers resized, 3 buffered
   * - Stages over 0.5 ns on paths within 0.1 ns of setup
     - 40: 6 drivers resized, 34 buffered
     - 10: 10 buffered, 8 of them ``sg13g2_mux2_2`` SRAM output
       multiplexers on 314 to 418 fF
   * - Flow's setup after the route (extracted, both corners)
     - -0.24 ns, TNS -0.91 ns
     - -0.23 ns, TNS -1.22 ns
   * - Flow's hold after the route
     - +0.09 ns
     - +0.09 ns
   * - Router violations, antenna nets after the route
     - 0, 0
     - 0, 0 (one diode)
   * - Round time at 10 threads
     - 3,114 s
     - 3,171 s
   * - Sign-off ``slack``, setup at the slow corner (``--only timing``)
     - -0.006 ns, one endpoint (``u_solver.u_msub.product_im_3[31]``)
     - +0.016 ns
   * - Sign-off ``slack``, hold
     - +0.115 ns
     - +0.115 ns
   * - Sign-off ``electrical``
     - no pin over a limit
     - no pin over a limit

Both runs ran side by side; their ``--only timing`` sign-off runs read
the final databases (``build/signoff_r17e_timing``,
``build/signoff_r17f_timing``). The flow's figures stay pessimistic
against sign-off's on the same wires: with sign-off's own SPEFs of run
17d loaded, the flow's timer read -0.32 ns on the
``u_solver.u_msub.product_im_3[31]`` path where sign-off read -0.080 ns.
The data path reads 0.19 ns longer in the flow (8.02 against 7.83 ns
from the launch clock pin, up to 3% on each cell), and the two clock
paths 0.07 ns worse. The cause is the standard cells' Liberty: the flow
reads the kit's ``libs.ref`` copy (revision 0.1.4, November 2025) and
sign-off reads the flow platform's copy (revision 0.1.3, June 2025);
see the section on Liberty revisions below. The buffer removal step left 10 stages within the margin
against 40 in run 17e; which of its changes moved the other 30 paths
out of the margin was not traced.

The flow takes run 17f's setting: ``drv_setup_unbuffer`` is 1 from
commit f7cab26, and sign-off's pending list is empty from that commit.

Sign-off on run 17f
-------------------

The whole run on run 17f's final database (commit f7cab26, ``-j 6``,
``--record``) ended in 7,080 s with SIGNOFF PASS: 29 groups pass, and
frozen, rebuilt, levels, faults and record do not apply
(``reports/signoff_run17f.txt``; worst paths per mode and corner in
``reports/signoff_run17f_paths.txt``). The pending list was empty.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 17d
     - Run 17f
   * - ``slack``: setup at the slow corner
     - -0.130 ns, 5 endpoints, 0.347 ns in all
     - +0.016 ns (``u_solver.u_msub.ri_high_2[0]`` to
       ``product_im_3[31]``)
   * - ``slack``: hold
     - +0.115 ns
     - +0.115 ns (``u_seq.buf_sel`` to ``since_accept[7]``, fast corner)
   * - ``electrical``
     - 2 slew and 5 capacitance pins
     - passes, 28 of 28
   * - ``drc``, ``lvs``, ``antenna``
     - pass, 24 of 24 in lvs
     - pass, 24 of 24 in lvs
   * - ``power``
     - 66.78 mW
     - 66.78 mW
   * - Wire length
     - 8,580,490 um
     - 8,573,950 um

The worst setup path is the solver multiplier's carry chain of
``sg13g2_nand3_1`` cells, launched from the ``core_clk_core`` tree and
captured on the ``core_clk_core_regs`` tree 0.55 ns earlier. Its margin
of 16 ps is the design's setup margin at the slow corner. The SRAM read
paths through the buffered output multiplexers no longer lead the list.

Liberty revisions
-----------------

Sign-off times the standard cells with the flow platform's Liberty
(revision 0.1.3); the kit's ``libs.ref`` holds revision 0.1.4, which the
flow reads. ``runs/liberty_probe.tcl`` times run 17f's final database at
the slow corner on sign-off's own SPEF with each copy, one session each
(``reports/liberty_revision_run17f.txt``):

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Endpoints below 0
   * - flow platform, revision 0.1.3 (sign-off's)
     - +0.02
     - 0
     - 0
   * - kit ``libs.ref``, revision 0.1.4 (the flow's)
     - -0.23
     - -1.22
     - 11

The two copies alone make the difference between the flow's and
sign-off's figures. Against revision 0.1.4 the solver multiplier's carry
chains (``u_solver.u_msub``) miss setup; sizing cannot mend them, since
their ``sg13g2_nand3_1`` cells have no stronger size, and their launch
clock arrives 0.55 ns after the capture clock. The flow's hold at the
fast corner with the kit's copy is +0.09 ns (``make reports``).
