Run 22: pin channel mouths, delay-mapped multiplier stages, no rebuffering at global route
==========================================================================================

Run 21 mapped the solver multiplier's stages 3 and 4 for delay in
synthesis and gained 1.3 to 1.7 ns on those registers, but its global
route left 122 gcells in overflow, 168 of 203 tracks at x 2,100 to
2,200 um, and the route stage stopped. Run 22 finds the cause, widens
the pin channels, and takes the rebuffer move out of the global-route
stage's setup repair. It runs the flow files of branch ``r22`` (commits
7688402 and 355ed34 on top of commit ba62da0; ``run22_flow.patch``).

Cause of the overflow
---------------------

Every overflowing gcell of run 21 lies in the one gcell column that
holds the east column's inner edge (x 2,138.4 to 2,145.6 um), in the
rows of a pin channel, and all of it is horizontal. The router's report
gives those gcells 22 to 24 horizontal tracks. A 180 um channel has 25
gcells at its mouth, about 550 tracks.

``runs/mouth_crossings.py`` counts the nets with a pin west of the edge
and a pin inside a channel (``reports/mouths_run22.txt``):

.. list-table::
   :header-rows: 1

   * - Channel
     - Run 17, 180 um
     - Run 21, 180 um
     - Run 22, 220 um
   * - ``ch0``/``ch1``
     - 548
     - 555
     - 529
   * - ``wk0``/``wk1``
     - 555
     - 588
     - 578
   * - ``ch2``/``ch3``
     - 551
     - 557
     - 541

The nets that cross a mouth equal its capacity in run 17 and exceed it
in run 21. About 240 of them are named signals (the slices' requests
and read data), about 100 synthesized gates' nets and about 190 nets driven by
repair buffers. Run 17 fits by chance. Any change of
placement can tip it.

Capacity probe
--------------

``runs/grt_capacity_probe.tcl`` routes run 21's repaired database again
with three settings (``reports/grt_capacity_run21.txt``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Metal3, Metal5 resources
     - Overflow (tracks)
     - At the east mouths
   * - The flow's adjustments (Metal3 0.35, Metal5 0.15)
     - 1,067,708, 1,350,385
     - 210
     - 168 in the stage's own report
   * - Metal3 0.30 and Metal5 0.10 over the die
     - 1,098,466, 1,448,812
     - 79
     - 72
   * - Region adjustment over the columns' inner edges
     - 21,489,112, 21,975,320
     - stopped
     - --

A lower adjustment over the whole die leaves most of the overflow at the
mouths. The router's region adjustment multiplies the two layers'
resources about 13 times instead of reducing them, so it cannot serve.

Fix
---

``pin_channel_um`` goes from 180 to 220 um. Each mouth then has 30
gcells, about 670 tracks, for 529 to 578 nets. The gaps between the
pairs, which hold no pins, shrink from 220 to 189 um. The core and die
stay at the outline of RTL freeze: ``flow/floorplan.py`` now takes the
core from ``core_at_freeze_um`` and prints the sizing rule's side beside
it (2,573.67 um for run 22's synthesis, against 2,569.24 um for run
17's). The same change on run 17's synthesis gives a floorplan identical
to run 20's (same DEF checksum).

The global-route stage's setup repair runs without buffering
(``-skip_buffering``): its rebuffer move strung the chains that the drv
round removes (29 chains, 622 buffers on run 17's final database).

Result at global route
----------------------

Slow corner, kit Liberty, flow's figures (``logs/5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Run 20 (as run 17)
     - Run 22
   * - Overflow after the first route
     - 2 gcells
     - 1 gcell, 1 track
   * - Overflow after repair, fresh route
     - 2 gcells
     - 10 gcells, 14 tracks
   * - WNS, TNS after the first route
     - -2.82 ns, -253.39 ns
     - -3.57 ns, -361.00 ns
   * - WNS, TNS after electrical repair
     - -2.82 ns, -217.42 ns
     - -3.12 ns, -212.16 ns
   * - Setup repair, its own view
     - -1.160 to -0.638 ns; 1,872 buffers, 1,207 resized
     - -1.533 to -0.567 ns; no buffer, 1,050 resized, 551 pin swaps
   * - WNS, TNS after the fresh route
     - -1.24 ns, -27.68 ns
     - -1.92 ns, -23.86 ns
   * - End of the stage (placement estimates, decap in)
     - -0.76 ns, -2.68 ns
     - +0.15 ns, 0.00 ns
   * - Slew and capacitance misses on the fresh route
     - 65, 48
     - 141, 48
   * - Stage time
     - 5,631 s
     - 2,575 s

On the fresh routes the worst ``core_clk`` path of run 22 ends at
``u_sram_rx1.din_q[58]``: an ``sg13g2_a21oi_1`` drives 0.36 pF into the
west column with a 4.61 ns transition. Without the rebuffer move the
setup repair leaves such long nets to the post-route rounds.

Result after detailed route
---------------------------

The route stage ran at 8 threads (run 20: 10), beside run 20's sign-off
run. Two earlier attempts were stopped to keep the sign-off run's memory
(4 GB left, then the kernel's out-of-memory stop). The third ends with
no router violation after two antenna rounds (5,379 s). Its log reads
"route: 2 gcells in overflow at global route".

Both routed databases, before any post-route round, extracted, slow
corner, kit Liberty (``reports/route_compare_run22.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 20 (as run 17)
     - Run 22
   * - WNS, TNS
     - -2.15 ns, -40.50 ns
     - -2.12 ns, -122.01 ns
   * - Stage 2 products, high byte
     - +0.153 ns
     - +0.510 ns
   * - Stage 2 products, low byte
     - -1.172 ns (3 below 0)
     - +0.634 ns
   * - Stage 3 sums (``product_*``)
     - -0.491 ns (9 below 0)
     - +0.683 ns
   * - Aligned products
     - -0.395 ns (2 below 0)
     - +0.652 ns
   * - Stage 4 low half (``low_*``)
     - -0.560 ns (3 below 0)
     - +1.184 ns
   * - Stage 1 ``c`` inputs
     - +0.397 ns
     - -0.039 ns (1 below 0)
   * - Slices' write data (``din_q``)
     - -2.154 ns (19 below 0)
     - -0.522 ns (22 below 0)

Every endpoint of the kit-revision miss of run 20 (``product_im_3``,
``low_im_4``, ``p_im_aligned``) holds more than +0.6 ns in run 22 before
any post-route round. Run 22's worst paths move elsewhere: a lane's
product to ``lane_out`` (-2.12 ns) and the channel update's
``lane_in`` registers (-1.65 ns), and its TNS is three times run 20's.
Without the rebuffer move the global-route stage leaves these long nets
to the post-route rounds, which on run 20 took -2.15 ns to +0.016 ns.

The first post-route round (``5_3_eco``, the flow's own figures on
extracted wires, kit Liberty) started on run 22's routed database:

.. list-table::
   :header-rows: 1

   * - Point
     - Run 20
     - Run 22
   * - Before repair
     - -3.49 ns, TNS -65.42 ns
     - -3.09 ns, TNS -146.09 ns
   * - After setup repair
     - -0.31 ns, TNS -1.57 ns
     - -1.97 ns, TNS -2.11 ns

Post-route rounds
-----------------

Run 22 went on through its first post-route round and the drv round
(``reports/eco_paths_run22.txt``, kit Liberty, slow corner). Each round's
repair reaches about -2 ns and a TNS of a few ns on its own estimates;
routing and extraction then bring TNS back to -127 ns and -118 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair
     - After repair, on estimates
     - Routed and extracted
   * - ``5_3_eco``
     - -3.09 ns, TNS -146.09 ns
     - -1.97 ns, TNS -7.87 ns (after hold)
     - -2.21 ns, TNS -126.96 ns
   * - ``5_4_shift_eco``
     - ``shift``: +1.74 ns, nothing to repair
     - --
     - --
   * - ``5_5_drv``
     - -3.10 ns, TNS -151.04 ns
     - -2.35 ns, TNS -7.70 ns
     - -1.76 ns, TNS -117.73 ns

After the first round every register of the multiplier's stages 2 to 4
holds +0.50 ns or more. The failing endpoints lie elsewhere: the lanes'
outputs, the channel update's ``lane_in``, the transform's ``lane_peak``
and 33 of the slices' 768 write-data registers. Each worst path carries
one long net on a small gate: an ``sg13g2_o21ai_1`` or a flop output
drives 0.23 to 0.42 pF with 2.7 to 4.5 ns of slew, 2.0 to 3.4 ns of the
path. The repairs time nets on Steiner trees
(``flow/repair_steps.tcl``), which do not see the detours round the
memory columns, so they find these nets short. In run 20 the
global-route stage's setup repair had buffered the same nets. Run 22's
change that stopped that buffering is the cause; the multiplier's
delay mapping and the wider pin channels did what they were for.

The drv_setup round was stopped after 202 s: a round of sizing and
buffer removal on paths within 0.1 ns of setup cannot recover a TNS of
-118 ns. Run 22 ends there, as the third attempt, missed.

Run 24 takes run 22's folder from the ``4_1_shift_hold`` stage on, kept
by content hashes, with the global-route stage's setup repair buffering
again (branch ``r24``; ``run24_flow.patch`` against commit ba62da0). Its
flow is not part of the flow of this repository's commits.

The conjugation select
----------------------

Run 19 found the stage-3 select ``conj_2`` behind a 1.94 ns buffer tree
in its logic cones. With stages 3 and 4 mapped for delay in their own
module, the select feeds the last gate before each ``product_*_3``
register. On run 22's placed database (kit Liberty, placement
estimates, ideal clocks) its worst path holds +5.01 ns, through six
``sg13g2_buf_1`` to ``product_re_3[23]``.

Taking the conjugate of b ahead of stage 1 (``conj_ahead_of_stage1.patch``,
against commit ba62da0) puts a 17-bit negation on b's imaginary part
before the stage-1 register. It was proved equal to the frozen RTL by
induction over the registers (BDDs in ABC, 100 of 100 obligations), and
the bench (12 of 12) and the gate-level runs of its synthesized netlist
passed with the same cycles and latency; the proof's scripts are not
kept in this repository. Synthesized alone
(``reports/msub_mapping_conj.txt``) that input keeps 5.62 ns of zero-wire slack against 8.51 ns for b's real
part: the negation costs 2.89 ns. On run 22's placed database the
stage-1 inputs of b hold +2.03 ns and those of c -0.09 ns, since both
come through the solver's operand multiplexers. The change would make
b's stage-1 input the worst path by about 0.9 ns, and the select it
removes holds +5.01 ns. The RTL stays as frozen, and the patch is not
part of the flow.
