# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits and 57 pads.

The design is not signed off. The flow runs from RTL through the clock trees
and global routing on the full chip; detailed routing, the GDS of the routed
die and the sign-off run on it are open.

![global-route overflow of run 11 after 25 rounds: pads dark, SRAM strips grey, overflow yellow to red. It lies over the receive pair rx0 and rx1, where Metal2 and Metal4 are blocked, and at the pad pins](runs/images/5_1_grt_congestion.png)

## Targets and results

Figures come from the runs named in the last column (`runs/runs.rst`), at
this commit unless a commit is given. "Open" means the target is not yet met
or not yet measured; nothing here is signed off.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | after the clock tree: WNS -0.03 ns, TNS -0.03 ns (placement parasitics) | open: routed timing not run | run 11, `4_cts` |
| Hold at slow and fast corners, 50 ps uncertainty | after the clock tree: +0.10 ns at both | open: routed timing not run | run 11, `4_cts` |
| Memory clock 0.5 to 1.0 ns ahead of the registers | 0.66 ns at the slow corner (0.47 typical, 0.34 fast) | met at the slow corner, before routing | run 11, `flow/clock_report.tcl` |
| Clock-pin edge 150 ps at the typical corner | 0.119 ns worst (`smp_clk`); registers of `core_clk` 2.22 to 2.75 ns at the typical corner | met before routing | run 11, `runs/reports/4_cts_clock_run11.txt` |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs | met on RTL and on the netlists | sign-off `bench`, `gatesim` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (workload), 33,134 longest | met on RTL | sign-off `bench`, `goals` |
| About 31,000 standard cells (ceiling 1.5 x 62,000) | 89,188 synthesized cells (sign-off `size`) | passes the ceiling; 2.9 times the plan | run 11 |
| Utilization 52% at RTL freeze | core sized for 52% with the growth after the tree (1.25); measured after routing: open | open | run 11 |
| Die area | 3,271 x 3,271 um (10.70 mm2), core 2,569.44 x 2,570.40 um | goal of the specification | run 11, `2_floorplan` |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch; flush simulation passes on the tree database | stitched; routed shift timing open | run 10, `tests/scan/run.sh` |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles | met on RTL | bench `+test=bist` |
| Static IR drop under 2% at 1.25 times MMSE power | not measured (needs the routed, extracted die) | open | -- |
| Supply EM under 70% of the LEF DC limit | not measured | open | -- |
| Spare cells within 150 um of every cell | 106.4 um worst after legalization (stand-in of run 8) | met on the stand-in | `flow/checks/spare_distance.py` |
| Antenna, decap, filler, DRC, LVS, density | decap and antenna repair at global route; DRC, LVS on the routed die open | open | run 11 |

| Verification figure | Value | Run |
|---|---|---|
| Bench runs passing on RTL | 12 of 12 (16 items) | sign-off `bench` |
| Gate-level runs, synthesized and tree netlists, three random starts and all ones | 24 of 24 items | sign-off `gatesim`, database `4_cts` of run 11 (`runs/reports/signoff_run11_cts.txt`) |
| Final netlist against synthesized netlist, and against the RTL | equiv 6 of 6, rtl 7 of 7 | sign-off, database `4_cts` of run 11 (`runs/reports/signoff_run11_cts.txt`) |
| Crossings, listed schemes | 11 of 11 | sign-off `crossings`, database `4_cts` of run 11 (`runs/reports/signoff_run11_cts.txt`) |
| Line and branch coverage | 99.2%, 98.5% (bar 90%) | sign-off `coverage` |
| Mutants caught, all modules | 25 of 30 (bar 26): listed miss in `signoff/pending` | sign-off `mutants`, default seed |
| Four-state check, no output unknown after reset | 62 passed | `tests/xcheck/run.sh` |

## Commands

| Command | Result |
|---|---|
| `make ci` | The CI checks (`tests/ci.sh`): sign-off groups lock, design, bench, coverage and mutants; the model's checks; the four-state check; the flow through scan stitching with its checks; the flow's own checks with their bad inputs; `signoff --early` on the placed database |
| `make place` | Synthesis, floorplan, global placement, scan stitching and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | Clock trees and repair, global route with antenna repair and decap, detailed route, filler and the final database |
| `make gds` | The GDS with seal ring and fill |
| `make reports` | Timing and clocks at three corners with extracted parasitics, utilization, spare distance, decap gaps and pictures |
| `make pinout` | `doc/pinout.rst` from the database |
| `signoff run signoff/fde_chip.toml` | The whole sign-off run; `-D flow=build/NAME` runs it on another flow folder |

`signoff` (version 1.6d) is the project's sign-off tool and must be on the
path, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus 13,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and is rebuilt from the committed files. Only the verdict SIGNOFF
PASS signs the design off; none has been given.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, modes, schedule, size and die area |
| `doc/interface.rst` | Pins, packets, configuration, block rules, latency |
| `doc/pinout.rst` | Pads by edge and order, generated from the database |
| `doc/architecture.rst` | Units, memory map, internal interfaces, clocks |
| `doc/numerics.rst` | Exact arithmetic of every unit |
| `doc/model.rst` | Bit-exact model, quality figure, schedule |
| `doc/verification.rst` | Bench runs and what each covers |
| `doc/floorplan.rst` | Die, pads, macros, power grid, clock trees, flow |
| `doc/scan.rst` | Scan chains and test time |
| `doc/design_review.rst` | Review findings and their tests |
| `runs/` | Run table, run records, pictures and report excerpts |

## RTL freeze

The RTL is frozen at this commit. The RTL files are unchanged since
commit b7a514a. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit message.

## State

Closed at this commit:

- Specification, model, full RTL at LANES = 2, bench, constraints for
  `func`, `shift` and `bist`.
- Flow under make with content hashes, from synthesis through global route:
  scan stitching, spare groups, clock trees with the memories' early branch
  and balanced gated subtrees, setup and hold repair at both corners, global
  route, antenna repair, decap.
- GDS stage with the kit's seal ring and a tiled fill, checked on a stand-in
  of the placed die (density deck passes every layer); pinout generator.
- The flow's own checks (utilization, decap gaps, spare distance, clock
  report, GDS stage, pinout), each seen to fail on a bad input in CI.
- Sign-off checks that pass on the tree database: bench, gatesim, coverage,
  size, equiv, rtl, structure, crossings, placement, macros, grid, goals.

The whole sign-off run of this commit (`runs/reports/signoff_run11_cts.txt`)
reads the clock-tree database of run 11 as its final layout: 14 checks pass;
every check that needs routed wires, extraction or a GDS fails and has its
row in `signoff/pending`; mutants stay open there too.

Open (each with its row in `signoff/pending`):

- Global routing ends with 6,390 of overflow after 25 rounds (run 11): over
  the receive pair rx0 and rx1, whose channel meets the sample port's path
  from the west pads, and in the gcells of the pad pins. Detailed routing of run 11 is not finished at
  this commit. Setup read -3.9 ns with global-route parasitics in the flow's
  two-corner session; it is judged one corner a session once routed.
- Every check that needs the routed, extracted die: routing, antenna,
  power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, and the record of `runs/signoff.csv`.
- IR drop in `bist` mode (review finding B4) needs its own run.
- Cell count: 89,188 against the plan's 31,000.
- Mutants: 25 of 30 over all modules; the five survivors change no
  functional output (`signoff/pending`).
- With the reset training count of 4 blocks, three users need about 10
  training blocks to converge (`doc/model.rst`).
