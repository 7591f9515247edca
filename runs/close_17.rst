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

Not run
-------

The ``shift`` hold round, the final database, the GDS and sign-off on run
17 had not ended when this record was written. Sign-off drc has no
verdict on a routed GDS.
