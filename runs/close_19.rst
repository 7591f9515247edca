Run 19: logic eco of the solver multiplier's carry rows
=======================================================

Run 17f signs off with +0.016 ns of setup at the slow corner on the flow
platform's standard-cell Liberty (revision 0.1.3). With the kit's revision
0.1.4 it misses by 0.23 ns. The worst endpoints lie in stages 3 and 4 of
the solver multiplier (``u_solver.u_msub``): the sums of four partial
products (``product_re_3``, ``product_im_3``) and the low half of a +- p
(``low_re_4``, ``low_im_4``). On sign-off's SPEF the worst path runs
through 30 ``sg13g2_nand3_1`` stages of a ripple carry row. The kit has no
larger ``nand3``, so the drv_setup round's sizing leaves the row as it is.

Run 19 tried to replace those two stages' logic on the routed database
with logic mapped for delay. The code lives in commit 7010eab: the cones
(``flow/cones/``), their mapping (``flow/cone_synth.tcl``), the netlist
change (``flow/cone_eco.tcl``), the logic round (``ECO_SCOPE=logic`` in
``flow/eco.tcl``), the probe (``runs/cone_probe.tcl``) and the proof of
the cones against the RTL (``tests/cones/run.sh``). None of it is part of
the flow at the commit that adds this record.

Method
------

- Each cone restates one pipeline stage of ``rtl/fde_solver_msub.sv``,
  with ports named after the registers that it reads and feeds. Stage 3
  takes its four terms to two by two carry-save rows and adds them once;
  stage 4 enters its carry as the low bit of a wider two-operand add.
- ``flow/cone_synth.tcl`` maps them without Yosys's generic ABC pass and
  without ABC's area rewriting: Han-Carlson carry trees, then ``strash``,
  ``balance`` and ``&nf`` against 2.5 ns. Stage 3 maps to 1,386 cells,
  stage 4 to 847.
- ``tests/cones/run.sh`` proves each mapped cone equal to the RTL's stage
  by SAT on a miter, with the reference taken from the RTL file; a
  reference with one flipped output bit is refuted. Both cones are proved.
- ``flow/cone_eco.tcl`` connects each cone between the registers' Q and D
  pins and removes the logic that then drives nothing: 2,061 cells for
  stage 3 and 1,330 for stage 4, buffers included.

Result
------

``runs/cone_probe.tcl`` judges the placed cones on placement estimates of
every net, so that the old and the new logic are timed alike
(``reports/cone_probe_run19.txt``). Slow corner, kit Liberty, symbol port
set aside:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (ns)
     - TNS (ns)
   * - Run 17f's drv_setup database as it is
     - -0.11
     - -0.32
   * - Cones at the mean place of their neighbours, after repair and three
       legalizations
     - -3.79
     - -118.79
   * - Cones placed by global placement (density 0.8, every other cell
       held), after repair and three legalizations
     - -0.48
     - -2.30

With the cones placed by global placement, each repair
(``repair_design``, then ``repair_timing`` with sizing, pin swaps,
buffering, load splitting and cloning) reached +0.09 to +0.11 ns before
legalization, and legalization took it back each time.

The logic round itself (stage ``5_7_logic``) never ended:

- The estimate of a single net (``est::estimate_parasitic_net``) stopped
  the session with a segmentation fault in
  ``computeAverageCutResistance`` unless an estimate of every net had run
  first.
- After the cones' repair, legalization moved cells while the extracted
  parasitics were loaded, and the next resizer command stopped on
  EST-0104 (inconsistent parasitics state).
- Without that legalization, pin access stopped on DRT-0073 (no access
  point) at the new buffers.
- With the cones legalized before the SPEFs were read, the reading on
  extracted wires and estimated new nets was -4.50 ns at
  ``product_re_3[29]``. The round was stopped there.

Cause
-----

``runs/msub_mapping.sh`` (``reports/msub_mapping.txt``) maps the whole
multiplier alone, without wires. The flow's area mapping leaves
``product_im_3`` 2.60 ns of slack and ``low_re_4`` 1.17 ns; the same
module mapped for delay, as the cones are, leaves 4.26 ns and 2.44 ns.
The logic gains 1.3 to 1.7 ns. On the die the path loses more than that:

- ``conj_2`` selects the sign of two of the four terms in every bit, and
  feeds about 130 gates. Its buffer tree takes 1.94 ns on the worst path
  of the placed cone.
- The stage's clock gate arrives 0.77 ns after the capturing registers'
  (3.73 ns against 2.96 ns).
- The new cells fill the row gaps that decap left, away from the
  registers; the repair's buffers then land further out still.

The old logic was placed with its registers by global placement. A cone
put into the finished rows cannot be.

Decision
--------

Run 17f stays the signed-off database. The logic round is out of the
flow. Closing setup against revision 0.1.4 needs the change before
placement, so that global placement places the new logic with its
registers. A delay mapping of the whole multiplier does not serve: its
stage-2 Booth products lose 0.72 to 0.85 ns of zero-wire slack
(``reports/msub_mapping.txt``), more than the 0.14 ns that the routed
stage-2 paths hold with the kit's Liberty
(``reports/liberty_endpoints_run17f.txt``). Stages 3 and 4 need the delay
mapping and stage 2 the area mapping, so the stages need modules of
their own in synthesis. A cone with ``conj_2`` in it also needs the
conjugation applied ahead of stage 1. Each of these needs a full flow
run. Run 19 made no GDS and no sign-off run.
