Run 20: make signoff from an empty folder
=========================================

Run 20 is one ``make signoff`` of commit ba62da0 from an empty flow
folder (``FLOW_OUT=build/flow_r20``, ``SIGNOFF_OUT=build/signoff_r20``),
at the pinned thread counts: 4 from synthesis to detailed placement and
for the GDS, 8 for the clock tree, the global route, extraction and
filler, 10 for detailed routing and the post-route rounds, and ``-j 6``
for the sign-off run.

A stop fell after the detailed route. The stages up to ``5_2_route`` ran
before it, with flow files whose content equals commit ba62da0's; the
``make signoff`` of commit ba62da0 kept them by their content hashes
(``stages.log``: ``kept``) and ran the rest. Other runs shared the
machine throughout, so the wall times are upper bounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Ran
   * - ``1_synth``
     - 132.9
     - before the stop
   * - ``2_floorplan``
     - 11.1
     - before the stop
   * - ``3_1_global_place``
     - 183.1
     - before the stop
   * - ``3_2_scan``
     - 19.0
     - before the stop
   * - ``3_place``, pictures
     - 60.9
     - before the stop
   * - ``3_3_spares``
     - 2.6
     - before the stop
   * - ``4_cts``
     - 388.5
     - before the stop
   * - ``4_1_shift_hold``
     - 55.6
     - before the stop
   * - ``5_1_grt``
     - 5,631.0
     - before the stop
   * - ``5_2_route``
     - 4,452.7
     - before the stop
   * - ``5_3_eco``
     - 3,661.4
     - commit ba62da0
   * - ``5_4_shift_eco``
     - 3,306.4
     - commit ba62da0
   * - ``5_5_drv``
     - 3,231.1
     - commit ba62da0
   * - ``5_6_drv_setup``
     - 2,257.8
     - commit ba62da0
   * - ``6_final``
     - 11.7
     - commit ba62da0
   * - ``6_gds``
     - 210.8
     - commit ba62da0
   * - Flow, total
     - 23,616.6 (6.56 h)
     -
   * - Sign-off run, ``-j 6``
     - 5,802
     - commit ba62da0
   * - ``tests/scan/run.sh``
     - 540
     - commit ba62da0
   * - ``tests/xcheck/run.sh``
     - 65
     - commit ba62da0
   * - ``make ir-bist``
     - 1,269
     - commit ba62da0
   * - ``flow/final_reports.sh``
     - 154
     - commit ba62da0
   * - ``make views``
     - 269
     - commit ba62da0
   * - ``make signoff``, total
     - 31,715.6 (8.81 h)
     -

Reproduction
------------

The synthesis netlist, the placed, clock-tree and detailed-route
databases, and the final DEF and netlist of run 20 have the same
checksums as run 17's and run 17f's. The global-route stage's database
file differs while its DEF is the same. The GDS differs from run 17f's
in its fill shapes (the first difference is a boundary on GDS layer
67/22); sign-off's ``drc`` and ``lvs`` judge run 20's own GDS. Run 20 is
therefore run 17f's design, made by one commit's flow from an empty
folder.

Result
------

The sign-off run ends with SIGNOFF PASS: 30 checks pass, among them
``record`` (21 of 21 figures within 2% of ``runs/signoff.csv``), and
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge
(``reports/make_signoff_run20.txt``). Every figure of its
``report.json`` equals run 17f's except the bench's simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.016 ns
   * - Hold, fast corner, ``shift``
     - +0.115 ns
   * - Setup with the kit's Liberty revision 0.1.4, sign-off's SPEF
     - -0.23 ns over 11 endpoints, TNS -1.22 ns (``reports/liberty_revision_run20.txt``)
   * - Power in the MMSE window
     - 66.78 mW
   * - Static IR drop, MMSE window (sign-off ``ir``)
     - 0.327% (3.92 mV)
   * - Static IR drop, BIST window (``make ir-bist``)
     - VDD 0.577%, VSS 0.431% at 136.23 mW (``reports/ir_bist_run20.txt``)
   * - Supply electromigration, worst
     - 68.15% of the DC limit, a Metal1 rail segment (allowed 70%)
   * - Scan flush and capture, four chains of 2,428 to 2,429
     - pass (``reports/scan_run20.txt``)
   * - Four-state check
     - 62 passed, 0 failed
   * - Routed reports
     - 0 failed; memory advance 0.654 ns, spare distance 115.2 um
       (``reports/6_final_checks_run20.txt``)
   * - Hand-off views
     - 12 files
   * - Mutants (bench of commit ba62da0)
     - 26 of 30, control 16 of 20; survivors 16, 24, 27, 28, 90, 92,
       100 and 108

The run took 8.81 hours, against an aim of about 6 hours. The
global-route stage (5,631 s) and the four post-route rounds (12,457 s)
take 57% of it. Run 22's global-route stage without rebuffering took
2,575 s (``close_22.rst``).
