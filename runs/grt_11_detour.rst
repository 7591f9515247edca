Run 11: wider pin channels and drivers moved out of the columns
===============================================================

Run 11 widens the pin channels from 100 to 180 um (core 2,569.44 x
2,570.40 um, die 3,271 um) and, before global routing, moves 253 buffers
that drive nets across a strip to the inner edge of their column. 130 such
nets have a register or logic gate as driver and keep it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS after the tree (slow, placement parasitics)
     - -0.03 ns, -0.03 ns
   * - Hold after the tree, slow and fast
     - +0.10 ns, +0.10 ns
   * - Memory advance, slow
     - 0.66 ns
   * - Overflow after 2 rounds, before and after the driver moves
     - 14,088 and 10,903
   * - Overflow after 25 rounds (Metal2, Metal3, Metal4, Metal5)
     - 6,390 (1,249, 3,253, 1,459, 429); usage 24.6% of the derated tracks
   * - Setup WNS after global route, both corners in one session
     - -3.93 ns (TNS -454 ns); not yet read one corner a session
   * - Antenna diodes at global route, first round
     - 596

After 25 rounds the overflow lies over the receive pair rx0 and rx1 and in
the gcells of the pad pins on the west and east edges (picture
``images/5_1_grt_congestion.png``). The global route ends with it and leaves it to the
detailed router, whose result is open at this commit.

.. list-table:: Overflow after 25 rounds by region (``5_1_grt_congestion.rpt``)
   :header-rows: 1

   * - Region
     - Overflow
     - Where
   * - Pad ring
     - 3,571
     - gcells of zero capacity inside the pad cells, 3,234 of it
       horizontal, on the nets to the pads' core-side pins
   * - West memory column
     - 2,705
     - gcells of zero capacity over the strips, 2,325 of it vertical: the
       receive pair's nets (``u_sram_rx1.din_q``, ``mem_rdata``,
       ``slice_req``) and the channel update's ``quotient_im``
   * - Centre column
     - 74
     - --
   * - East memory column
     - 40
     - --
