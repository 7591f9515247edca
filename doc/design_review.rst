Design review
=============

The plan was reviewed against the requirements before design work, in two
rounds. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A row stays until its test
or run passes; the state column says where it stands.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - O1
     - A bin needs 52 complex products, not 44. With two lanes the MMSE phase
       took 13,300 cycles and the block about 36,300.
     - serious
     - The solver has its own multiplier for the 16 factor and substitution
       products. The lanes do the 36 accumulation products, 18 cycles a bin.
     - ``model/schedule.py`` per-phase count; bench figure ``block_cycles``
       in ``+test=workload``
     - passes: 32,622 cycles a block
   * - O2
     - The phase loop cannot run inside the IFFT's last pass, which yields
       samples 128 or 256 apart.
     - serious
     - Slicing is a pass of its own in time order, 1,600 cycles.
     - ``+test=doppler`` against the model
     - passes
   * - O3
     - Legal blocks at exactly 36,000 cycles were rejected after alignment.
     - serious
     - Spacing is measured from acceptance with a threshold of 35,999;
       processing ends within 35,990.
     - ``+test=spacing`` at several ``smp_clk`` phases;
       ``tests/spacing_edge/run.sh``: a block 35,999 cycles after the last
       processed one is processed, one 35,998 cycles after it is discarded
     - passes
   * - O4
     - The first word left 40,004 to 40,009 cycles after the last sample.
     - serious
     - Latency is defined at the pins. Release at acceptance + 40,000 - K,
       with ``sym_clk`` re-phased in the idle gap.
     - Bench latency check on every frame of every run; goals on
       ``bench_max_latency_cycles`` and ``bench_min_latency_cycles``
     - passes: 40,000 in every run
   * - O5
     - Three requesters met on ``u_sram_wk1`` with no order.
     - serious
     - Fixed order in ``fde_seq``: phase engine, then formatter, which
       prefetches one word.
     - ``+test=workload`` with U = 3 at 36,000 spacing; assertion in
       ``fde_seq`` that no memory grants two requests in one cycle
     - passes
   * - L1
     - The framer could not see idle cycles or FIFO overflow.
     - serious
     - The FIFO carries start-of-packet, overflow and end-of-packet marks.
     - ``+test=framing``, ``+test=reset``
     - passes
   * - L2
     - Early and truncated blocks overran the timers and banks.
     - serious
     - A block under the minimum spacing is discarded; two timers suffice.
     - ``+test=backtoback``
     - passes
   * - L3
     - A marked block corrupted the channel estimates.
     - serious
     - A marked block is processed from zeros, makes no update and sends an
       all-zero frame with ``sym_err``.
     - ``+test=framing``: the good blocks after it match the model
     - passes
   * - L4
     - One copy of the configuration served three switch points.
     - serious
     - CP latched at the tag; the other fields at the event, held with the
       block to its frame.
     - ``+test=ucp``
     - passes
   * - L5
     - Zero and near-zero pivots.
     - serious
     - Noise variance floored at 1, U x U system only, saturating
       reciprocal.
     - ``+test=pivots``; model against the floating reference
     - passes
   * - B1
     - Lanes could not do the transform's additions.
     - serious
     - Butterfly mode in each lane.
     - ``model/schedule.py``; synthesis cell count
     - passes: 5,203 cycles a transform
   * - B2
     - The symbol-port multicycle was unstated and its default breaks the port.
     - serious
     - ``-setup 2 -start`` and ``-hold 3 -start`` from ``core_clk`` to
       ``sym_clk`` (the hold check reaches the next real launch, two core
       cycles after the capture edge); the divider flop beside its pad,
       driving only the pad.
     - Sign-off timing of ``sym_*`` in ``func``; bench assertion that the
       outputs change only at the ``sym_clk`` fall
     - assertion passes; routed (run 17), sign-off ``clocks`` passes
       every item, the port's skew and every clock edge included, with
       each register over 300 um from its group's centre on a leaf of its
       own; sign-off ``slack`` passes the symbol port's setup and hold in
       every mode and corner (+1.312 ns setup at the slow corner): met
   * - B3
     - The pivot-reciprocal chain was longer than the bin interval.
     - serious
     - Three bins in flight and the solver's own multiplier.
     - Model solver schedule; placed timing of ``fde_recip``
     - passes: 18 cycles a bin; placed recip +0.47 ns
   * - B4
     - The IR reference power left out most SRAM power.
     - serious
     - The signed window is the MMSE phase of the sustained workload; the
       drop in ``bist`` mode is reported beside it.
     - Sign-off ``ir``; own IR run in ``bist`` mode
     - sign-off ``ir`` passes on run 13's routed die: 0.41% at the MMSE
       window's 63.47 mW; ``make ir-bist`` on run 15's detailed-routed
       database: 135.98 mW in the BIST window (94.28 mW in the 12 SRAMs),
       VDD drop 0.818% (1.023% at 1.25 times), VSS 0.432%, against 2%;
       on run 17f's final database: 136.23 mW, VDD 0.577% (0.721% at
       1.25 times), VSS 0.431%; on run 27's final database: 135.39 mW,
       VDD 0.635% (0.794% at 1.25 times), VSS 0.447%: met
   * - B5
     - The setup-margin budget contradicted itself; the read path was short.
     - serious
     - Placed gate -0.43 ns; the final database, with antenna repair,
       decap, spares and filler in, meets setup at the slow corner with
       the kit's standard-cell Liberty (revision 0.1.4), restated at
       closure from +0.15 ns routed before the late steps; macro clock
       advance of at least 0.5 ns.
     - Placed and routed timing at the slow corner; read-path slack
     - routed (run 15), one post-route repair round: sign-off ``slack``
       reads setup -2.009 ns at the slow corner and hold -0.047 ns at
       the fast one; the memory advance is 0.713 ns at the slow corner
       with extracted wires (met); run 16 repairs setup on the global
       routes and enters the post-route round at -3.73 ns extracted
       (TNS -87.47 ns, against -341.34 ns on run 15); sign-off on run 16's
       final database: setup -1.829 ns at the slow corner, hold passes in
       every mode and corner; run 17's post-route round on Steiner
       estimates: -0.52 ns, TNS -7.56 ns on extracted wires; sign-off
       on run 17: -0.342 ns over 22 endpoints, the worst through a chain
       of 27 rebuffer cells; the drv round (run 17d) removes 29 such
       chains and mends slew and capacitance at the drivers: sign-off
       reads -0.130 ns over 5 endpoints (TNS -0.347 ns), the worst an
       SRAM read path (``u_sram_ch1`` ``A_DOUT[11]`` through a
       ``sg13g2_mux2_2`` on 418 fF); the drv_setup round (run 17f)
       buffers those multiplexers and removes buffers on the failing
       paths: sign-off passes with setup +0.016 ns at the slow corner,
       with antenna diodes, decap, spares and fill all in the signed
       database (met: not below 0 after the late steps); the budget of
       +0.15 ns before the late steps was not held, since decap and spares
       go in before the detailed route and antenna repair with it, and the
       design's routed margin is 16 ps (not met); with the kit's
       standard-cell Liberty revision 0.1.4 in place of sign-off's 0.1.3
       the same database reads -0.23 ns over 11 endpoints (open); useful
       skew by clock-gate moves on the routed database (run 18) reached
       +0.095 ns at sign-off but failed hold by 0.018 ns, since the moves'
       timer did not see the changed loads of the nets they touched; it
       is not part of the flow (open); a logic eco of the solver
       multiplier's stages 3 and 4, mapped for delay (run 19), read
       -0.48 ns with the kit's Liberty on placement estimates against
       -0.11 ns for run 17f, since the new cells land in the finished
       rows' gaps; it is not part of the flow (open); run 21 maps those
       two stages for delay in synthesis, in a module of their own: its
       placed database reads +0.02 ns with the kit's Liberty against
       -0.15 ns for run 17, but global routing leaves 122 gcells of
       overflow at the pin channels' mouths and the route stage stops;
       the change is not part of the flow (open); run 20, the signed-off
       database made by one ``make signoff`` of commit ba62da0 (the same
       final DEF as run 17f), reads -0.23 ns with the kit's revision on
       sign-off's SPEF against the restated bar (not met, open); run 22
       widens the pin channels to 220 um: with the delay mapping of run
       21 its global route leaves 10 gcells (14 tracks) of overflow after
       repair and the stage ends at +0.15 ns on placement estimates
       (``runs/close_22.rst``); run 27, the layout of the current RTL
       with 220 um pin channels and without the delay mapping, reads
       +0.09 ns with the kit's revision on sign-off's SPEF, with no
       endpoint below 0, and sign-off ``slack`` +0.170 ns (met;
       ``runs/reports/liberty_revision_run27.txt``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - One user, H = 1, carrier turning 180 degrees a block. Decisions written
       back unrotated make the LMS update average the estimate towards zero:
       (7/8)^16 = 0.12 after 16 blocks.
     - serious
     - The slicer writes back each decision and training symbol multiplied by
       the phasor that sliced it. The frame keeps the plain decisions.
     - ``+test=doppler``; model quality figure with Doppler against the
       floating reference
     - passes
   * - R2
     - A truncated block's end was seen only at the next packet's tag, which
       moved its frame or discarded a good block after it.
     - serious
     - The FIFO carries an end-of-packet entry. Release and spacing count from
       the last received byte.
     - ``+test=backtoback`` (truncated packet followed by a good block)
     - passes
   * - R3
     - A register in front of the FIFO made K vary by one cycle with the clock
       phase.
     - serious
     - The pins are written straight into the FIFO entry, and the pointer
       advances at the same edge.
     - ``+test=spacing`` at several ``smp_clk`` phases, latency exactly
       40,000
     - passes
   * - R4
     - It was unclear which frame reports a discarded block, and whether its
       data is valid.
     - moderate
     - The discard mark goes to the next processed block, whose data and
       updates are normal.
     - ``+test=discard``
     - passes
