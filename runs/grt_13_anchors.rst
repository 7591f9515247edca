Runs 12 and 13: column anchors, band buffers and the closed margin
==================================================================

Run 11 left 6,390 of global-route overflow, over the receive pair and in the
pad ring. Its nets joined cells that the placer had put on both sides of a
strip. Runs 12 and 13 place the memory columns' cells by rule before global
placement (``flow/anchor.py``, floorplan chapter, Column anchors) and keep
every other cell in the centre column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
     - Run 13
   * - Anchored cells
     - --
     - 3,103 (slices, sample port, symbol port)
     - 2,957 (slices, sample port)
   * - Setup WNS after the tree (slow, placement parasitics)
     - -0.03 ns
     - -0.85 ns
     - -0.34 ns
   * - Hold after the tree, slow
     - +0.10 ns
     - +0.10 ns
     - +0.10 ns
   * - Memory advance, slow
     - 0.66 ns
     - 0.62 ns
     - 0.75 ns
   * - Nets across a strip left to the detour moves
     - 130
     - 7
     - 2
   * - Global-route overflow after 25 rounds
     - 6,390
     - 28,019
     - 3
   * - Global-route wirelength
     - 10.8 m
     - 15.2 m
     - 10.7 m

Run 12 anchored the symbol port's registers at the east end of the ``ch0``
and ``ch1`` channel. Its pads span the whole east edge, so those nets ran
along the pad ring, and the channel carried the port's nets to the centre
beside both slices' nets. The overflow lay there, in the pad ring and across
the centre (picture ``images/5_1_grt_congestion_run12.png``). Run 13 leaves
the symbol port to the placer.

Run 13 first routed with a region adjustment over the centre column on
Metal3. The router's resource count for Metal3 rose from 1.0 million to
21.4 million, and 7,233 of overflow were left, 5,350 of it in the pad ring
(picture ``images/5_1_grt_congestion_run13a.png``). The guides of one net
between two centre-column cells (``net24244``, from y = 821 um to
y = 2,100 um) ran south, out through the pad cells, up the margin between
the bond pads and the die edge at x = 3,211 um, and back in. Nothing blocks
a routing layer in that margin. The rerun of run 13 has:

- routing obstructions on Metal1 to Metal5 from the die edge to the pads'
  outer edge on all four sides;
- no region adjustment; Metal2 keeps back 0.45 in place of 0.65, Metal3 0.35
  in place of 0.5;
- a buffer for each band of a column that a net's loads reach, at the
  column's inner edge (51 nets, 107 buffers), so that the BIST buses and
  clock-gate enables run along the centre column.

It ended with 3 of overflow on Metal5 after 25 rounds, in 410 s. Antenna
repair at global route then took four rounds (725 violations found first;
383 jumpers and 1,051 diodes in all; none left).

The reroutes of the antenna repair flag every guide they save as congested
while any gcell overflows, and the detailed router refuses such guides
(DRT-0352: 138,647 guides on 8,451 nets). The route stage takes the flag
off when the global route left no more than 100 gcells in overflow, and
stops otherwise.

Detailed route and the final database
-------------------------------------

The route stage (10 threads, 3,794 s) ended its first detailed route with no
violation after six rounds (25,956, 14,311, 13,490, 205, 1, 0). Antenna
repair then took two rounds: 101 nets, 169 diodes; 10 nets, 14 diodes; 3
nets are left. Signal wire: 8.44 m (Metal2 1.98, Metal3 2.99, Metal4 1.93,
Metal5 1.54 m). Excerpts: ``reports/6_final_route_run13.txt``.

Sign-off's ``slack`` on the same database reads setup -4.14 ns at the slow
corner (316 endpoints) and hold -0.13 ns (``reports/signoff_run13.txt``),
with a register clock latency near 3.4 ns. The flow's own extraction is
wrong on this database: it gives ``u_core.mem_rdata[746]``, routed over
2.78 mm, 0.01 to 0.02 pF, where sign-off's SPEF gives 0.66 pF. The figures
below and in ``reports/6_final_timing_run13.txt`` and
``reports/6_final_clock_run13.txt`` are void until it is mended.

.. list-table:: The flow's own routed timing, ``func``, its extraction, one corner a session (``reports/6_final_timing_run13.txt``)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow
     - +1.34 ns
     - -0.45 ns
   * - typical
     - +2.65 ns
     - -0.27 ns
   * - fast
     - +2.79 ns
     - -0.19 ns

With that extraction the clock latencies fall to 2.19 ns (3.46 ns after
the tree), which is how the flow's report came to read +1.34 ns of setup.
Sign-off's hold misses lie at the memories' data inputs, whose hold time is
0.96 ns at the slow corner.

The GDS stage stops on Metal2's global density, 32.5% against the kit's
35% (drawn 15.4%, fill 17.2%). Spare distance fails for 16 cells: repair
buffers that the tree stage put in the columns' closed gaps, up to 322 um
from a spare group. Utilization of the routed die is 51.86%.
