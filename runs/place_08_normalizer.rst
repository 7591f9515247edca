Run 8: carry look-ahead in the solver's normalizer stage
=========================================================

The solver's multiplier finished a 21-bit add in front of the normalizer's
sign detection, and ABC mapped that add as a ripple chain of about 4.8 ns.
Stage 4 now registers the generate and propagate signals of the middle bits
beside its low add, so stage 5 adds the middle and top parts side by side
from registered carries. The low part moves from 20 to 18 bits to give
stage 4 room. Latency (5 cycles) and results are unchanged; the solver's unit
bench and all 12 bench runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Placed WNS, ``core_clk`` (ns)
     - -0.20
     - -0.12
   * - ``u_norm.shift_q[0]`` (ns)
     - -0.20
     - +0.85
   * - Failing ``core_clk`` endpoints
     - 4
     - 7
   * - SRAM read path (ns)
     - +0.63
     - +0.58

The seven failing endpoints are the multiplier's stage-2 partial products
(worst -0.12 ns), which move by about 0.1 ns between placements. Their path is
the Booth select fanout, the partial-product tree and a 24-bit add that ABC
maps as a ripple chain. A carry-select written in the RTL did not survive
ABC's mapping; only splits at registers hold. This is open.
