Run 4: scan stitched, RTL paths split, a rebuffer chain
=======================================================

The flow now stitches four scan chains after global placement, and the RTL
of the channel update, the slicer, the solver's multiplier, the lanes and the
arbiter has its long stages split and its quasi-static selects registered
beside their loads (commits 35bc1a4, 04d692b, ad8c10a). Synthesis gave 82,892
cells. Placed, only 7 ``core_clk`` endpoints failed, but the worst was
-1.69 ns, in the solver's normalizer::

    u_core.u_solver.u_msub.u_norm.shift_q[0]/D    8.10    9.79   -1.69 (VIOLATED)

The path report showed a chain of 50 ``rebuffer*`` cells (all
``sg13g2_buf_1``) between ``p_re_high_4[20]`` and the sign detection: 5.9 ns
of buffers that ``repair_timing`` itself had inserted and then could not
repair.

Removing every ``rebuffer`` cell after the repair (112 cells) and repairing
again with sizing only (run 5) broke the nets that needed them: worst slack
-25.4 ns, TNS -175,732 ns. That variant was dropped.

Fix: ``repair_timing -skip_buffering`` at placement (run 6).
