# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits and 57 pads.

The design is not signed off. The flow runs from RTL to a detailed-routed
die on the full chip (run 13), and sign-off's `routing` check passes on it:
no router marker, open, short or wire outside the die. Setup and hold,
electrical limits, three antenna nets, the symbol port's clock skew, one
scan-chain crossing, the Metal2 fill density of the GDS (so DRC and LVS)
and the spare-cell distance of 16 cells are open, each listed in
`signoff/pending`.

![routed layout of run 13: SRAM strips in two columns with their pin channels, logic in the centre column, pads and seal ring round it](runs/images/6_final_layout_run13.png)

## Targets and results

Figures come from the runs named in the last column (`runs/runs.rst`).
Run 13 ran the flow files of commit 3217024 from synthesis to the final
database. "Open" means the target is not yet met
or not yet measured; nothing here is signed off.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | sign-off `slack`, routed: `func` slow -4.14 ns, 316 endpoints, on nets that detailed routing lengthened and no post-route repair buffered; the flow's own extracted report (+1.34 ns) is void, see State | open | run 13, `signoff/pending` |
| Hold at slow and fast corners, 50 ps uncertainty | sign-off `slack`, routed: `func` -0.13 ns slow (49 endpoints), -0.10 ns fast (113), at the memories' data inputs | open: needs a post-route repair | run 13, `signoff/pending` |
| Memory clock 0.5 to 1.0 ns ahead of the registers | 0.75 ns after the tree with estimated wires; the routed figure of the flow's own report is void (see State) | open | run 13, `runs/reports/6_final_clock_run13.txt` |
| Clock-pin edge 150 ps at the typical corner | 0.119 ns after the tree (run 11); sign-off `clocks` passes every item but the symbol port's skew | open: port skew | run 13, `runs/reports/6_final_clock_run13.txt` |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs | met on RTL and on the netlists | sign-off `bench`, `gatesim` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (workload), 33,134 longest | met on RTL | sign-off `bench`, `goals` |
| About 31,000 standard cells (ceiling 1.5 x 62,000) | 89,188 synthesized cells (sign-off `size`) | passes the ceiling; 2.9 times the plan | run 13 |
| Utilization 52% at RTL freeze | 51.86% routed: 1,623,727 um2 of cells without fill and decap, 1,801,229 um2 of macros, core 6,604,489 um2 | met | run 13, `flow/checks/utilization.py` |
| Die area | 3,271 x 3,271 um (10.70 mm2), core 2,569.44 x 2,570.40 um | goal of the specification | run 13, `2_floorplan` |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch; flush simulation passed on run 10's tree database | stitched; routed shift timing open | run 13, `tests/scan/run.sh` (run 10) |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles | met on RTL | bench `+test=bist` |
| Static IR drop under 2% at 1.25 times MMSE power | sign-off `ir`: 0.41% (4.9 mV) at the workload's 63.47 mW, fed at the supply pads; a static drop scales with the current, so 0.51% at 1.25 times | met in `func` | run 13, `signoff/pending` |
| Supply EM under 70% of the LEF DC limit | not measured | open | -- |
| Spare cells within 150 um of every cell | 16 cells farther, worst 322.4 um (a repair buffer in an east gap) | open | run 13, `flow/checks/spare_distance.py` |
| Antenna, decap, filler, DRC, LVS, density | sign-off `routing` passes (8.44 m of signal wire); 3 antenna nets left after two repair rounds; GDS stage stops on Metal2 density 32.5% (kit minimum 35%), so DRC and LVS have no GDS | open | run 13, `runs/reports/6_final_route_run13.txt` |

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
| `make place` | Synthesis, floorplan, column anchors, global placement, scan stitching and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | Clock trees and repair, global route with band buffers, antenna repair and decap, detailed route with antenna repair, filler and the final database |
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
- Flow under make with content hashes, from synthesis to the final
  database: column anchors, scan stitching, spare groups, clock trees with
  the memories' early branch and balanced gated subtrees, setup and hold
  repair at both corners, global route with band buffers and the margin
  outside the pads closed (3 of overflow), antenna repair, decap, detailed
  route with no router violation, filler.
- Utilization at freeze 51.86% on the routed die (target 52%).
- Sign-off checks that pass on run 13's routed die: lock, design, bench,
  size, structure, coverage, equiv, rtl, gatesim, placement, grid, macros,
  goals, routing, parasitics, corners, power, ir, sdc, constrained,
  exceptions and record (`runs/signoff.csv`, written by `signoff run
  --record`). Their pending rows are gone; the verdict of that run is in
  `runs/reports/signoff_run13.txt`.
- The flow's own checks (utilization, decap gaps, spare distance, clock
  report, GDS stage, pinout, congestion picture), each seen to fail on a bad
  input.

Open (each with its row in `signoff/pending`):

- Setup and hold on the routed die (sign-off `slack`): `func` slow setup
  -4.14 ns over 316 endpoints, on nets that detailed routing lengthened
  (`u_sram_wk1.rdata[42]` drives 2.78 mm, 656 fF) and that no post-route
  repair buffered; hold -0.13 ns at the memories' data inputs; in `shift`
  mode the sample port's inputs and the reset's recovery. Electrical
  (slew, capacitance, fanout) misses on the same nets. A post-route repair
  stage on the routed database is the next step.
- The flow's own extracted reports (`flow/timing_report.tcl`,
  `flow/clock_report.tcl`) are void on the routed die: their extraction
  gives `u_core.mem_rdata[746]`, routed over 2.78 mm, 0.01 to 0.02 pF,
  where sign-off's SPEF gives 0.66 pF; they read +1.34 ns of setup where
  sign-off reads -4.14 ns. Their routed figures in `runs/` (timing, memory
  advance, clock-pin edge) stand for nothing until the extraction is
  mended.
- Port skew of `core_clk` at the symbol port's registers: 0.68 ns against
  0.5 ns (sign-off `clocks`).
- The scan chain passes the sample reset synchroniser's first stage into a
  lockup latch (sign-off `crossings`).
- Three antenna nets after two repair rounds at detailed route.
- Metal2 fill: 32.5% global density against the kit's 35%, so the GDS stage
  stops and DRC and LVS have no GDS.
- Spare cells: 16 cells, repair buffers in the columns' closed gaps, lie
  farther than 150 um from a spare group (worst 322 um).
- DRC and LVS, which need the GDS; IR drop in `bist` mode (review finding
  B4); the `bist` workload's power is not run.
- Cell count: 89,188 against the plan's 31,000.
- Mutants: 25 of 30 over all modules; the five survivors change no
  functional output (`signoff/pending`).
- With the reset training count of 4 blocks, three users need about 10
  training blocks to converge (`doc/model.rst`).
