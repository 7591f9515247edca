# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits and 57 pads.

The design is not signed off. This repository holds the trial netlist stage:
specification, model, RTL, bench, constraints and the flow through placement.

![placed die: pads, the two SRAM columns in grey, standard-cell density from blue (low) to red (high); run 8](runs/images/3_place_density.png)

## Targets and results

Figures come from the runs named in the last column, at the commit that adds
this README unless a commit is given. "Open" means the target is not yet met
or not yet measured; nothing here is signed off.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | placed WNS -0.12 ns on `core_clk` (gate for the placed trial: -0.43 ns); 7 failing endpoints | open: routed timing not run | `runs/runs.rst` run 8 |
| Hold at slow and fast corners, 50 ps | not measured (no clock tree yet) | open | -- |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs (min and max) | met on RTL | `signoff --only bench` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (bench workload), 33,134 longest over the runs | met on RTL | `signoff --only bench` |
| About 31,000 standard cells | 83,039 synthesized cells without buffers and ties (LANES = 2); locked ceiling 93,000 | open: 2.7 times the plan | `make synth`, run 8 |
| Utilization 52% at RTL freeze | 52% placed (cells and macros over core); core 2,488 x 2,491 um, die 3,192 um | RTL not frozen | run 8 |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch | stitched; shift timing not run | `build/flow/3_2_scan_chains.rpt`, run 8 |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles, fault injection raises `bist_fail` | met on RTL | bench `+test=bist`, `tests/unit/chip` |
| Static IR drop under 2% at 1.25 times MMSE power | not measured | open | -- |
| Supply EM under 70% of the LEF DC limit | not measured | open | -- |
| Antenna, decap and filler, spare cells, DRC, LVS, density | not run (flow ends at placement) | open | -- |

| Verification figure | Value | Run |
|---|---|---|
| Bench runs passing on RTL | 12 of 12 | `signoff run signoff/fde_chip.toml --only lock,design,bench` |
| Line and branch coverage | 99.2%, 98.5% (bar 90%) | `--only coverage` |
| Mutants caught, all modules | 25 of 30 (bar 26): listed miss in `tb/pending` | `--only mutants`, default seed |
| Mutants caught, control logic | 16 of 20 (bar 14) | same |
| Four-state check, no output unknown after reset | 62 passed, 0 failed | `tests/xcheck/run.sh` |
| Constraints (early sign-off on the placed database) | lock, sdc, constrained, exceptions pass | `signoff run ... --early build/flow/3_2_scan.odb` |
| Fixed-point model against floating reference | within 0.3 dB MSE, no decision differs | `python3 model/reference.py` |

## Commands

| Command | Result |
|---|---|
| `make ci` | The CI checks: sign-off groups lock, design, bench, coverage and mutants; the model's checks; the flow through global placement with its checks; `signoff --early` on the placed database |
| `make synth LANES=2` | Synthesis into `build/flow/1_synth.v` and the cell table |
| `make place` | Synthesis, floorplan, global placement, scan stitching and detailed placement, with the timing reports and pictures |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` |
| `signoff run signoff/fde_chip.toml --only lock,design,bench` | The bench on the RTL |

`signoff` (version 1.6d) is the project's sign-off tool and must be on the
path, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus 13,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and is rebuilt from the committed files.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, modes, schedule |
| `doc/interface.rst` | Pins, packets, configuration, block rules, latency |
| `doc/architecture.rst` | Units, memory map, internal interfaces, clocks |
| `doc/numerics.rst` | Exact arithmetic of every unit |
| `doc/model.rst` | Bit-exact model, quality figure, schedule |
| `doc/verification.rst` | Bench runs and what each covers |
| `doc/floorplan.rst` | Die, pads, macros, power grid |
| `doc/scan.rst` | Scan chains and test time |
| `doc/design_review.rst` | Review findings and their tests |
| `runs/` | Run table and run records |

## State

Closed at this commit:

- Specification, interface, numerics and review table (`doc/`).
- Bit-exact model, floating reference, channel simulator and the 10 case pairs.
- Full RTL at LANES = 2 (three lanes also simulate), every unit at full size.
- Self-checking bench: 12 runs, 12 s in all, latency and block cycles.
- Constraints for `func`, `shift` and `bist`, accepted by the early sign-off run.
- Flow: synthesis, floorplan, pads, power grid, global placement, scan
  stitching, detailed placement, under make with content hashes.

Open:

- Placed setup: seven endpoints of the solver's multiplier fail by up to
  0.12 ns. The routed target is +0.15 ns.
- Cell count: 83,039 against the plan's 31,000 (ceiling 93,000).
- Mutants: 25 of 30 over all modules; the five survivors change no
  functional output (`tb/pending`).
- Clock tree, routing, the late steps, GDS, seal ring and fill, IR drop, EM,
  DRC, LVS, gate-level and scan simulations on the final netlist. The whole
  sign-off run has not been made.
- RTL freeze has not been declared.
- Not run on the run 8 database: the scan flush simulation
  (`tests/scan/run.sh`, 5.5 minutes), which passed on a trial placement of an
  earlier netlist. LANES = 3 is simulated and synthesized but not placed.
- With the reset training count of 4 blocks, three users need about 10
  training blocks to converge (`doc/model.rst`); the bench cases check
  bit-exactness, not convergence.

The sign-off command is `signoff` (version 1.6d). Only its verdict
SIGNOFF PASS signs the design off; none has been given.
