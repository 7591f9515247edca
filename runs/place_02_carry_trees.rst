Run 2: Booth multipliers and Han-Carlson carry trees
====================================================

Synthesis now maps multipliers with Booth encoding and every carry chain with
a Han-Carlson prefix tree (commit 34493df). Zero-wire timing of the
synthesized netlist moved from -1.15 ns to +1.34 ns on ``core_clk``, where the
SRAM read path now binds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Synthesized cells, no buffers or ties
     - 85,166
     - 82,584
   * - Synthesized cell area (um2)
     - 1,162,417
     - 1,131,511
   * - Placed WNS, ``core_clk`` (ns)
     - -1.06
     - -0.97
   * - Failing ``core_clk`` endpoints
     - 147
     - 192

The placed gain is small because the wires now dominate. The failing
endpoints, by unit: channel update 116, solver multiplier 27, slicer 24,
slice input registers 10, lanes 13, reciprocal 2. Two causes stand out in the
reports:

- Quasi-static selects (the bank bit and the phase register of ``fde_seq``)
  fan out to hundreds of mux inputs. Under the kit's fanout limit of 8,
  repair_design builds trees of six or seven ``sg13g2_buf_1`` stages on them,
  about 2 ns before the arithmetic starts. Example: ``u_seq.bank`` to
  ``u_update.error_q[123]``, 2.7 ns of buffers, then 6.3 ns of logic.
- The slicer's and the solver's partial-product stages each hold a 16 x 9
  multiply and its first adder row.

Fix: setup repair at placement for the trees (run 3), and register and
replicate the selects and split the long stages in the RTL.
