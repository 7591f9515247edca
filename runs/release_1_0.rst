Release 1.0: run 23
===================

Release 1.0 is tagged ``v1.0``. Its figures come from run 23, the release
run, and from ``signoff run --release`` on the same database. The design is
signed off with the standard cells timed from the flow platform's Liberty,
revision 0.1.3. Against the kit's own revision 0.1.4 setup misses by
0.23 ns; that item is open.

The run
-------

Run 23 is ``make signoff FLOW_OUT=build/flow_r20 SIGNOFF_OUT=build/signoff_r23
SIGNOFF_JOBS=4``, started at commit a99ed13.

- Every flow stage, synthesis to ``6_gds``, was kept by its content hash.
  Run 20 built them from an empty folder at commit ba62da0
  (``run_20.rst``). ``STAGE_CHECK=1 make gds FLOW_OUT=build/flow_r20`` at
  commit eea4d83 reports every stage kept; with one changed line in
  ``flow/final.tcl`` it reports ``6_final`` as one that would run, and
  make stops there.
- The sign-off run ran at commit a99ed13. The steps after it ran at commit
  7f7e331, which differs from a99ed13 only in ``runs/``.
- ``make views`` kept run 20's views by their content hashes;
  ``make views-check`` read them back in run 23.
- Commits after 7f7e331 up to the tag change documents, ``runs/`` and the
  ``checklist`` target of the Makefile. No RTL, bench, constraint, flow
  stage or sign-off configuration file differs between a99ed13 and the tag.

.. list-table:: Steps of run 23 (``build/flow_r20/stages.log``)
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Commit
     - Result
   * - Flow stages, ``1_synth`` to ``6_gds``
     - 0 (kept; 23,617 in run 20)
     - ba62da0 (run 20)
     - kept
   * - Sign-off run, ``-j 4``
     - 7,200
     - a99ed13
     - SIGNOFF PASS, 30 checks; ``drc`` with the kit's extra rules, 7,190 s
   * - ``tests/scan/run.sh``
     - 513
     - 7f7e331
     - pass
   * - ``tests/xcheck/run.sh``
     - 62
     - 7f7e331
     - 62 passed, 0 failed
   * - ``make ir-bist``
     - 631
     - 7f7e331
     - pass, 0.577%; supply EM 68.15%
   * - ``make bist-netlist``
     - 194
     - 7f7e331
     - pass
   * - ``make em-mmse``
     - 78
     - 7f7e331
     - pass, 49.18%
   * - ``make ir-maps``
     - 3
     - 7f7e331
     - two pictures
   * - ``flow/final_reports.sh``
     - 129
     - 7f7e331
     - 0 failed
   * - ``make views``
     - 4
     - 7f7e331
     - 12 files (kept)
   * - ``make views-check``
     - 105
     - 7f7e331
     - 12 files read back
   * - ``make liberty-probe``
     - 56
     - 7f7e331
     - figures written
   * - ``make pinout``
     - 4
     - 7f7e331
     - 57 pads in the planned order
   * - Run 23, total
     - 8,985 (2.50 h)
     - --
     - --

Other runs shared the machine throughout (run 22's drv round, then run
24's global and detailed routes), so the wall times are upper bounds.

The tool's own lines
--------------------

``make signoff`` (``reports/make_signoff_run23.txt``)::

    PASS  drc          3 of 3 items passed, 7190 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fde_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fde_chip.toml --release -D flow=build/flow_r20 -j 4``
at commit 4108a30, which differs from a99ed13 in no file that sign-off
reads (``reports/signoff_release_run23.txt``)::

    PASS  drc          3 of 3 items passed, 3190 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fde_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``--release`` run leaves out the kit's extra DRC rules; run 23's plain
sign-off run includes them and passes. Both runs' ``report.json`` give the
same figures. Every figure of run 23's ``report.json`` equals run 20's
except two: the control-logic mutants, 100% (20 of 20) against 80%, from
the zero-fill check that the bench gained after commit ba62da0, and the RTL
simulation's time.

Figures before and after closure
--------------------------------

"Before" is run 17f, the best database before closure; "after" is run 23.
Run 23's final DEF and netlist are run 17f's, so the layout figures are
equal. Closure made the same database from one commit and an empty folder,
added the checks below, and met no new timing target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17f
     - Run 23
   * - Setup, slow corner, platform Liberty 0.1.3
     - +0.016 ns
     - +0.016 ns
   * - Setup, slow corner, kit Liberty 0.1.4, sign-off's SPEF
     - -0.23 ns, TNS -1.22 ns, 11 endpoints
     - -0.23 ns, TNS -1.22 ns, 11 endpoints (``reports/liberty_revision_run23.txt``)
   * - Hold, worst, every mode and corner
     - +0.115 ns
     - +0.115 ns
   * - Made by one commit from an empty folder
     - no
     - yes (run 20's stages, kept by content)
   * - Sign-off's ``record``
     - --
     - 21 of 21
   * - Mutants caught, all; control logic
     - 26 of 30; 16 of 20
     - 26 of 30; 20 of 20
   * - Static IR drop, MMSE window, at 1x and 1.25x
     - 0.327%, 0.409%
     - 0.327%, 0.409%
   * - Static IR drop, BIST window, VDD, at 1x and 1.25x
     - 0.577%, 0.721%
     - 0.577%, 0.721%
   * - Supply EM, BIST window, worst
     - 68.15% (Metal1 rail)
     - 68.15% (Metal1 rail)
   * - Supply EM, 1.25 times the MMSE power, worst
     - not measured
     - 49.18% (Metal1 rail, ``reports/em_mmse_run23.txt``)
   * - Memory BIST with one stuck bit on the final netlist
     - not run
     - ``bist_fail`` high at ``bist_done`` after 5,129 cycles, macro
       ``u_core.u_sram_ch3.u_macro`` named (``reports/bist_run23.txt``)
   * - Views read back by the tools that use them
     - Liberty only
     - all 12 files (``doc/views_manifest.rst``)
   * - Checklist rows met, not met, not measured
     - --
     - 138, 1, 0 (``doc/checklist.rst``)

Reports of run 23
-----------------

- ``reports/make_signoff_run23.txt``: sign-off checks, notes, verdict and
  each step's result.
- ``reports/signoff_release_run23.txt``: the ``--release`` run.
- ``reports/signoff_run23_paths.txt``: the worst path of each path group
  per mode and corner; equal to run 17f's.
- ``reports/scan_run23.txt``, ``reports/ir_bist_run23.txt``,
  ``reports/bist_run23.txt``, ``reports/em_mmse_run23.txt``,
  ``reports/6_final_checks_run23.txt``,
  ``reports/liberty_revision_run23.txt``.
- ``images/ir_mmse_vdd_run23.png``, ``images/ir_bist_vdd_run23.png``: the
  VDD drop in each window.
- ``doc/checklist.rst``, ``doc/views_manifest.rst``, ``doc/pinout.rst``:
  generated from run 23's outputs.
- ``reports/release_checks_bad_inputs.txt``: ``flow/views_check.sh`` and
  ``tests/bist/run.sh`` failing on altered inputs.

Failed, open or not checked
---------------------------

- Setup against the kit's standard-cell Liberty, revision 0.1.4: -0.23 ns
  over 11 endpoints: five in the solver multiplier's stages 3 and 4, five
  of the solver's ``lane_in`` and ``raw_re_1`` registers, and one memory
  address register (-0.01 ns). Three attempts missed it (runs 19, 21 and 22,
  ``close_19.rst``, ``close_22.rst``). Run 24 (branch ``r24``) is a fourth,
  at its global route when this release was tagged.
- Run time: run 20's ``make signoff`` from an empty folder took 8.81 hours
  against an aim of about 6 hours. Run 23 did not rebuild the flow.
- The views' timing models cover ``func`` only and were not compared
  against the flat timing of the chip. No simulation or equivalence check
  ran on the views' netlist ``fde_chip.v`` itself.
- DRC and LVS treat the memories, pads, corners, pad fillers and bond pads
  as black boxes. 814 DRC markers where a bond pad meets its I/O cell lie
  inside them and are not counted.
- The antenna check does not cover the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut30mA``, for want of ``ANTENNAGATEAREA`` in their LEF.
- Power, IR drop and electromigration are computed at the typical corner
  only, with the memories' typical Liberty and LEF abstract; they are
  estimates. IOVDD and IOVSS are not analysed.
- The sign-off ``rtl`` check rests 597 of 32,962 compare points on 20,000
  random cycles, not a proof.
- Mutant survivors 16, 24, 27 and 28 remain; ``doc/verification.rst``
  gives why no output shows 24, 27 and 28, and 16 shows only in a scan
  capture check that the shift simulation does not make.
