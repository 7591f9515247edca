Run 10: the core at the final growth, and global-route overflow
================================================================

Run 10 sized the core with the growth measured after the tree of run 9
(1.25: 1,612,655 um2 of cells after the tree over 1,288,605 um2
synthesized), for a core of 2,562 um, and split clock gates over 150
registers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics, ``4_cts.odb``)
     - Value
   * - Setup WNS, TNS
     - -0.05 ns, -0.09 ns
   * - Hold WNS, slow and fast
     - +0.11 ns, +0.10 ns
   * - ``core_clk`` registers, min to max
     - 3.18 to 3.88 ns
   * - Memory advance, slow, typical, fast
     - 0.68, 0.47, 0.34 ns
   * - Worst clock-pin edge, typical
     - 0.080 ns
   * - Scan flush of the four chains on the tree database
     - passes (``tests/scan/run.sh``)

Global routing did not converge. A probe of two rounds left 10,708 of
overflow, 8,705 of it in gcells of zero capacity over the strips, where
Metal2 and Metal4 are blocked. The overflowing nets join registers and
repair buffers in two channels of one column (``bist_addr`` and write data
fanning out to four slices); their bounding boxes hold no part of the
centre column, where the detour lies. The 100 um channels also carried
little spare horizontal room. Run 11 widens the channels and moves such
drivers to the columns' inner edges.
