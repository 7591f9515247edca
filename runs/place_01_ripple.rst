Run 1: first full placement
===========================

The first placement of the full design (commit f75d134) reached detailed
placement with 85,166 synthesized cells, a core of 2,488 x 2,491 um and 52.1%
utilization. Worst setup slack on ``core_clk`` paths was -1.06 ns, against the
trial gate of -0.43 ns.

The worst paths ran through the solver's multiplier (``u_solver.u_msub``,
from ``b_1`` to ``im_high_2``) and the lanes' product adders. Each was a
chain of some 40 cells of the kit's full-adder and XOR gates. Yosys maps
``$alu`` to a ripple-carry chain by default, and ABC keeps that structure, so
a 41-bit subtract took about 7.5 ns at the slow corner before any wire.

The symbol port showed -1.81 ns. That figure is an artefact of ideal clocks:
``sym_clk`` is generated at its output port, and before the clock tree the
divider flop and the pad cell add nothing to its arrival. With both clocks
propagated the same path showed +7.0 ns.

Fix: Booth multipliers and Han-Carlson carry trees in synthesis (run 2).
