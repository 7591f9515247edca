# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits, 57 pads and about
89,000 standard cells, with full scan and memory BIST.

Run 27 is the layout of the current RTL. It is run 26's layout, with
220 um pin channels, and one more stage that cuts the Metal1 rails back to
the core's edge (`runs/run_27.rst`). Run 27's sign-off run at commit
50496a9 ends with SIGNOFF PASS: 29 checks pass in `func`, `shift`
and `bist` at every corner, the kit's extra DRC rules among them. The run
wrote its 19 main figures to `runs/signoff.csv` (`--record`), so `record`
had nothing to compare. Setup holds +0.170 ns at the slow corner and
hold +0.116 ns at the fast corner with sign-off's standard-cell Liberty
(revision 0.1.3), and setup holds +0.09 ns with the kit's own revision
0.1.4. The project's scripts pass on the same final database (State).
Release 1.1 is tagged `v1.1`: `signoff run --release` on run 27's
database passes too, with `record` 21 of 21 (`runs/release_1_1.rst`).

The RTL of run 27 is that of commit 800bfab: the synchronized `bist_mode`
stops the transform, the solver, the slicer pass, the channel update and
the formatter, so that the symbol outputs go low within 6 cycles of BIST
entry. Release 1.0 (tag `v1.0`, run 23, `runs/release_1_0.rst`) is of the
RTL before that change.

![fde_chip: run 27's GDS with seal ring, pads, the two columns of six SRAM strips, the power grid and fill](runs/images/6_final_gds_run27.png)

## Targets and results

Figures come from run 27 (flow stages to `5_6_drv_setup` of run 26, then
the rail stage, filler, GDS and the sign-off run at commit 50496a9, the
project's scripts at the same commit) unless the last column names another
run (`runs/runs.rst`, `runs/run_27.rst`). "Open" means the target is not
yet met.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | sign-off `slack`, routed: +0.170 ns at worst (`func` and `bist` slow, `u_sram_ch5`'s read data into `rdata[20]`), standard cells from the platform's Liberty revision 0.1.3 | met | `runs/reports/make_signoff_run27.txt`, `runs/reports/signoff_run27_paths.txt` |
| Setup of the final database, every late step in, with the kit's Liberty revision 0.1.4 (the plan's budget as restated at closure) | +0.09 ns, 0 endpoints below 0, on sign-off's slow-corner SPEF | met | `runs/reports/liberty_revision_run27.txt` |
| Hold at slow and fast corners, 50 ps uncertainty | sign-off `slack`, routed: passes in every mode and corner, +0.116 ns at worst (`core_clk`, fast corner) | met | `runs/reports/make_signoff_run27.txt` |
| Memory clock 0.5 to 1.0 ns ahead of the registers | 0.579 ns at the slow corner (mean arrivals 3.334 and 2.755 ns), routed, extracted SPEF | met | `runs/reports/6_final_checks_run27.txt` |
| Clock-pin edge 150 ps at the typical corner | sign-off `clocks`: 21 of 21 items, port skew included; the worst clock-pin edge 0.122 ns at the typical corner | met | `runs/reports/make_signoff_run27.txt`, `runs/reports/6_final_checks_run27.txt` |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs | met on RTL and on the netlists | sign-off `bench`, `gatesim` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (workload), 33,134 longest; a block 35,999 cycles after the last processed one is processed, one at 35,998 is discarded | met on RTL | sign-off `bench`, `goals`; `tests/spacing_edge/run.sh` |
| Three lanes take about 24,000 cycles a block (the model chapter gives 30,060 with a clear and an MMSE phase of 8,266) | LANES = 3, RTL: 31,077 cycles with a clear, 30,565 without, MMSE phase 9,275 (as at two lanes); the delivered design has two lanes | open: not met | `tests/schedule/run.sh`, `runs/reports/schedule_lanes.txt` |
| About 31,000 standard cells, corrected to about 89,000 at LANES = 2 (ceiling 1.5 x 62,000) | 89,380 synthesized cells, 82,902 without buffers and ties (sign-off `size`, against at most 93,000); 83,137 without buffers and ties by `flow/cell_count.py`, by unit in `doc/specification.rst` (Size) | met against the corrected plan and the ceiling | `runs/reports/make_signoff_run27.txt` |
| Utilization 52% at RTL freeze | 51.86% routed at freeze (run 13); 52.49% on the final database, after repair: 1,666,918 um2 of cells without fill and decap, 1,801,229 um2 of macros, core 6,606,956 um2 | met at freeze | run 13; `runs/reports/6_final_checks_run27.txt` |
| Die area at most 10,699,441 um2 (3,271 um square) | 3,271 x 3,271 um (10.70 mm2), core 2,570.40 x 2,570.40 um | met (sign-off `goals`) | `runs/reports/make_signoff_run27.txt` |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch; test time 97.3 ms for 1,000 patterns, L = V x (N + 1) + N (Survey of Partial Scan Methodologies, slide 4); flush and capture simulation pass on the final netlist; `shift` timing passes at sign-off | met | `runs/reports/scan_run27.txt`, `runs/reports/make_signoff_run27.txt` |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles; the bench's `bist` run on the final netlist ends with `bist_done` after 5,129 cycles and `bist_fail` low | met on RTL and on the final netlist | bench `+test=bist`; `runs/reports/ir_bist_run27.txt` |
| Static IR drop under 2% at 1.25 times MMSE power | sign-off `ir`: 0.403% (4.83 mV) on VDD and 0.299% on VSS at the MMSE window's 63.43 mW, fed at the supply pads, against sign-off's 1.6% at that power; a static drop scales with the current, so 0.503% at 1.25 times | met in `func` | `runs/reports/make_signoff_run27.txt` |
| Static IR drop in `bist` mode, reported beside it | `make ir-bist` on the final database: 0.635% on VDD (7.62 mV), 0.447% on VSS at the BIST window's 135.39 mW, 94.28 mW of it in the 12 SRAMs; 0.794% at 1.25 times | met | `runs/reports/ir_bist_run27.txt` |
| Supply EM: straps and vias under 70% of the LEF DC limit | `make ir-bist` with `flow/checks/supply_em.py` on the final database at the BIST window's activity: straps 12.15% at most (Metal4), vias 4.40% at most (TopVia2); the worst Metal1 rail 27.20% | met | `runs/reports/ir_bist_run27.txt` |
| Supply EM at 1.25 times the MMSE power | `make em-mmse`: sign-off's `ir` currents of the MMSE window times 1.25; straps 6.57% at most, vias 2.49% at most; the worst Metal1 segment 46.09%, a VSS segment judged at a 0.26 um cell pin shape | met | `runs/reports/em_mmse_run27.txt` |
| Memory BIST finds a fault | `tests/bist/run.sh` on the final netlist: one bit cell stuck at 1 in `u_core.u_sram_ch3.u_macro` gives `bist_fail` high at `bist_done` after 5,129 cycles, and the run names the macro | met | `runs/reports/bist_run27.txt` |
| Hand-off views | 12 files: GDS with seal ring and fill, abstract LEF, netlist, SDC per mode, Liberty and SPEF per corner; each read back by OpenROAD, OpenSTA or KLayout (`flow/views_check.sh`), sizes and SHA-256 in `doc/views_manifest.rst` | met | `runs/run_27.rst` |
| Spare cells within 150 um of every cell | 110.2 um at worst over 106,041 cells (2,442 spare cells) | met | `runs/reports/6_final_checks_run27.txt` |
| LVS | sign-off `lvs` on the routed GDS: 24 of 24 items | met | `runs/reports/make_signoff_run27.txt` |
| Antenna, decap, filler, DRC, density | sign-off `antenna` passes; sign-off `drc` on the routed GDS with seal ring and fill: 3 of 3 items, 863 KLayout rules with density, the kit's extra rules included; no empty site after filler (`flow/checks/decap_gaps.py`) | met | `runs/reports/make_signoff_run27.txt`, `runs/reports/6_final_checks_run27.txt` |
| Slew, capacitance and fanout limits | sign-off `electrical`: 28 of 28 items | met | `runs/reports/make_signoff_run27.txt` |

| Verification figure | Value | Run |
|---|---|---|
| Bench runs passing on RTL | 12 of 12 (16 items) | sign-off `bench`, run 27 |
| Gate-level runs, synthesized and final netlists, three random starts and all ones | 24 of 24 items | sign-off `gatesim`, run 27 |
| Final netlist against synthesized netlist | equiv passes | sign-off `equiv`, run 27 |
| Final netlist against the RTL | rtl passes; 598 of 9,912 registers' next states rest on 64 random runs of 20,000 cycles, not a proof | sign-off `rtl`, run 27 |
| Crossings, listed schemes | 10 of 10 | sign-off `crossings`, run 27 |
| Line and branch coverage | 99.2%, 98.6% (bar 90%) | sign-off `coverage`, run 27 |
| Mutants caught, all modules; control logic | 26 of 30 (bar 85%); 20 of 20 (bar 70%). The four survivors change no output, or show only in a scan capture check (`doc/verification.rst`) | sign-off `mutants`, default seed, run 27 |
| Four-state check, no output unknown after reset | 62 passed | `tests/xcheck/run.sh`, run 27 |
| Discard threshold at the pins: a block 35,999 cycles after the last processed one, then one 35,998 cycles after it | the first processed without `sym_err`, the second discarded, the next marked; fails with the threshold at 36,000 and at 35,998 (sign-off `faults`, 2 of 2) | `tests/spacing_edge/run.sh`, CI on a clean clone of 6c0a46a |
| BIST entry during a frame and in every phase, LANES = 2 and 3 | 114 of 114 runs; symbol outputs low from edge 3 to 6 after the pad's rise; 58 of 114 on the RTL before commit 800bfab | `tests/bist_entry/run.sh`, `runs/reports/bist_entry_before_after.txt` |

## Commands

| Command | Result |
|---|---|
| `make ci` | The CI checks (`tests/ci.sh`, which `.ci/run` calls after installing what it uses; on a clean clone of commit 6c0a46a with an empty HOME: 11 passed, 0 failed, 37 minutes): sign-off groups lock, design, bench, coverage and mutants; the model's checks; the four-state check; BIST entry; the LANES = 3 schedule; the bench's `spacing_edge` run at the discard threshold and sign-off's `faults` check, which plants a threshold one cycle higher and one lower; the flow through scan stitching with its checks; the scan shift and capture simulation of the stitched netlist, with its bad input; the flow's own checks with their bad inputs, the rail stage's among them; `signoff --early` on the placed database |
| `make place` | Synthesis, floorplan, column anchors, global placement, scan stitching and detailed placement |
| `make cts`, `make shift-hold`, `make grt`, `make route` | Clock trees and repair, hold repair with the `shift` constraints, global route with band buffers and repair on the global routes, antenna repair and decap, detailed route with antenna repair |
| `make eco`, `make eco-shift`, `make eco-drv`, `make eco-drv-setup` | Post-route repair on extracted parasitics with incremental routing, a hold round with the `shift` constraints, then the drv round: rebuffer chains that buffer no distance removed, slew and capacitance misses mended at their drivers on extracted wires, setup by sizing and hold; then the drv_setup round: the same, after buffer removal on the paths within 0.1 ns of setup, and with a stronger driver or a buffer at each stage of those paths over 0.5 ns of transition; `make eco2` runs a second `func` round instead |
| `make rails` | The full-width Metal1 rails cut back to the core's edge, off the core ring, with their via stacks on the ring taken out (`flow/rail_trim.py`) |
| `make final` | Filler and the final database |
| `make gds` | The GDS with seal ring and fill |
| `make views` | The hand-off views of the final database in `$(FLOW_OUT)/views` (`VIEWS_OUT`): GDS, abstract LEF, netlist without physical-only cells, SDC per mode, SPEF and Liberty timing model per corner; the models come from sign-off's Liberty, with the supply ports as `pg_pin` groups and each corner's `voltage_map` |
| `make reports` | Timing and clocks at three corners with extracted parasitics, utilization, spare distance, decap gaps, filler gaps and pictures, the GDS's among them |
| `make pinout` | `doc/pinout.rst` from the database |
| `make ir-bist` | Static IR drop of memory BIST: the bench's `bist` run on the database's netlist for the activity, the drop of VDD and VSS fed at the supply pads (`IR_BIST_INPUT`, default `6_final.odb`); then supply electromigration of every rail, strap and via against 70% of the LEF DC limit |
| `signoff run signoff/fde_chip.toml` | The whole sign-off run; `-D flow=build/NAME` runs it on another flow folder |
| `make em-mmse` | Supply electromigration at 1.25 times the MMSE window's power: sign-off's `ir` currents of that window on the supply geometry of `make ir-bist` |
| `make bist-netlist` | Memory BIST on the final netlist: March C- on the kit's memory model, then with one stuck bit in a named macro (`tests/bist/run.sh`) |
| `make ir-maps` | Pictures of the VDD drop in the MMSE and BIST windows |
| `make views-check` | The views read back by OpenROAD, OpenSTA and KLayout, and their manifest with sizes and SHA-256 |
| `make liberty-probe` | Setup at the slow corner on sign-off's SPEF with the kit's and the platform's standard-cell Liberty |
| `make checklist` | `doc/checklist.rst` from one run's outputs (`RUN_NAME`, `RUN_COMMIT`, `SIGNOFF_COMMIT`) |
| `STAGE_CHECK=1 make gds` | Reports for each flow stage whether it would run, and runs none |
| `make signoff` | The flow from a clean checkout to the GDS, the whole sign-off run on it, then on the same final database: the scan simulation, the four-state check, `make ir-bist`, `make bist-netlist`, `make em-mmse`, `make ir-maps`, `make reports`, `make views`, `make views-check`, `make liberty-probe` and `make pinout` (`flow/signoff_steps.sh`). A failed step does not stop the later ones; the target fails at the end and names each failed step |

`signoff` (version 1.6d) is the project's sign-off tool and must be on the
path, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus 13,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and is rebuilt from the committed files: `make signoff` rebuilds
every figure of this page. Only the verdict SIGNOFF PASS signs the design
off.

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
| `doc/integration.rst` | Pads, supplies, board loads, clocks and port timing, reset, host rules, scan and BIST procedures, power, IR drop and hand-off views, for the board and the tester |
| `doc/design_review.rst` | Review findings and their tests |
| `doc/checklist.rst` | Sign-off checklist of run 27: each target's bar, figure and state, generated by `flow/checklist.py` (139 met, 0 not met, 0 not measured) |
| `doc/views_manifest.rst` | The hand-off views of run 27 with sizes and SHA-256, generated by `flow/views_check.sh` |
| `runs/` | Run table, run records (run 27: `runs/run_27.rst`; releases: `runs/release_1_1.rst`, `runs/release_1_0.rst`), pictures and report excerpts |

## Scripts and patches of earlier runs

These files stay in `runs/` for the run records that cite them. They are
not part of the flow, `make signoff` or CI, and the layout of the current
RTL needs none of them. Each runs at the commit that the table gives.

| File | Use | Runs at |
|---|---|---|
| `runs/run22_flow.patch` | Run 22's flow: delay mapping of the solver multiplier, 220 um pin channels, global-route setup repair without buffering | applied to ba62da0 |
| `runs/run24_flow.patch` | Run 24's flow: run 22's with the global-route buffering restored | applied to ba62da0 |
| `runs/conj_ahead_of_stage1.patch` | Solver multiplier with the conjugate of b ahead of stage 1, proved equal to the RTL and not taken | applied to ba62da0 |
| `runs/msub_mapping.sh` | The solver multiplier synthesized alone under three mappings (run 19) | d3a2f50 |
| `runs/place_compare.tcl` | Setup of a placed database by register group (run 21) | 3f07759 |
| `runs/grt_capacity_probe.tcl`, `runs/mouth_crossings.py` | Global-route capacity and the nets at the pin channels' mouths (runs 21, 22) | 5cffb0d |
| `runs/route_groups.tcl` | Setup of a routed database by register group on its SPEF (runs 22, 24) | 7f7e331 |
| `runs/congestion_summary.py`, `runs/liberty_compare.py` | Overflow by column; cell delays of two Liberty revisions | dcbd64e, 43732ad |
| `runs/grt_first_route.tcl` | The global-route stage's first route alone on a shift-hold database, with the detoured nets by guide length (run 26's channel height) | d865ade |
| `runs/routed_detours.py` | Routed nets over twice their pins' span, by region (run 25) | 6728018 |
| `runs/estimate_probe.tcl` | The nets that a repair step on Steiner estimates takes off the SPEF (run 26's drv round output) | e0d2f93 |
| `runs/em_hotspot_probe.tcl` | Power of the flop at run 26's worst supply EM segment in the BIST window, against that segment's current | f28f14e |

## RTL freeze

The RTL is frozen. The RTL files are unchanged since commit 800bfab,
which stops the phase engines and the formatter at BIST entry; the
failing test is `tests/bist_entry/run.sh`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## State

Closed:

- Sign-off of the current RTL (commit 800bfab): run 27's sign-off run at
  commit 50496a9 gives SIGNOFF PASS with the kit's extra DRC rules; it
  wrote `runs/signoff.csv` (`runs/run_27.rst`,
  `runs/reports/make_signoff_run27.txt`).
  Every project script of `make signoff` passes on the same final
  database: scan flush and capture through the four chains with the
  lockup latch, the four-state check, IR drop and supply EM in the BIST
  window, memory BIST with a stuck bit that names its macro, supply EM at
  1.25 times the MMSE power, the routed reports, the views read back, the
  Liberty probe and the pinout.
- Setup against the kit's standard-cell Liberty, revision 0.1.4: run 27
  holds +0.09 ns on sign-off's slow-corner SPEF, with no endpoint
  below 0 (`runs/reports/liberty_revision_run27.txt`). Sign-off reads the
  flow platform's revision 0.1.3.
- Supply EM: the Metal1 rails end at the core's edge (`make rails`,
  `flow/rail_trim.py`). Joined to the core ring, they carried the ring's
  current to the first stripe, and run 26's final database failed the
  supply EM check at 71.04% (`runs/reports/em_hotspot_run26.txt`); run 27
  gives 27.20% at worst.
- Release 1.1 (`runs/release_1_1.rst`, tag `v1.1`): `signoff run
  --release` on run 27's database at commit 2662dc4 gives SIGNOFF PASS,
  30 checks, `record` 21 of 21 (`runs/reports/signoff_release_run27.txt`).
- Release 1.0 (`runs/release_1_0.rst`, tag `v1.0`): run 23's `make
  signoff` of the RTL before commit 800bfab gives SIGNOFF PASS, and
  `signoff run --release` passes on the same database.
- Specification, model, full RTL at LANES = 2, bench, constraints for
  `func`, `shift` and `bist`; RTL frozen since commit 800bfab.
- BIST entry at any time: the phase engines and the formatter stop, and
  the symbol outputs are low from the sixth rising edge of `core_clk`
  after the pad's rise (`tests/bist_entry/run.sh`, 114 of 114 on the
  RTL; the interface chapter, Memory BIST).
- Flow under make with content hashes, from synthesis to the GDS: column
  anchors, scan stitching, spare groups, clock trees with the memories'
  early branch, repair on the global routes, antenna repair, decap,
  detailed route with no router violation, four post-route rounds on
  extracted parasitics, the rail stage, filler, seal ring and fill. Each
  stage and each step of `make signoff` leaves its commit and wall time in
  the run folder's `stages.log`.
- Hand-off: integration notes (`doc/integration.rst`), the checklist
  record (`doc/checklist.rst`, 139 met, 0 not met, 0 not measured), the
  views' manifest (`doc/views_manifest.rst`) and the pinout
  (`doc/pinout.rst`), each from run 27. The LANES = 3 schedule is not one
  of the checklist's items (Open).
- Three users: the model's check gives the training blocks after which
  the estimates settle (27 to 28 at U = 3) and the host rule of 24, 28
  and 32 blocks for one, two and three users (`doc/specification.rst`,
  Training).
- Planned size corrected to about 89,000 cells at LANES = 2, with the
  table by unit (`doc/specification.rst`, Size).

Open:

- Three lanes: a block with a clear takes 31,077 cycles at LANES = 3 and
  the MMSE phase 9,275 cycles, against the model chapter's 30,060 and
  8,266 and the requirements' about 24,000 (`tests/schedule/run.sh`).
  The solver runs 18 cycles a bin on two lanes at every lane count. The
  delivered design has two lanes.
- A full layout takes longer than one working session: run 26's flow took
  6.60 hours at the pinned thread counts (`runs/run_26.rst`), and a
  sign-off run takes about 2 hours more. The global-route stage (5,299 s)
  and the four post-route rounds (12,900 s) take 77% of the flow. The
  stages are kept by content hash, so `make signoff` resumes at the first
  stage whose inputs changed.
- At `-j 6` a sign-off run holds up to about 37 GB at once. In run 27
  the sign-off process held 12.3 GB, four of the `drc` check's KLayout
  runs 2.4 to 9.2 GB each, the `lvs` check's Magic 2.0 GB and a `routing`
  tile 2.7 GB. On this 47 GB machine the kernel's out-of-memory killer
  stopped run 26's sign-off run when the routed reports, a trial of
  `make ir-bist` and a probe ran beside it (`runs/run_26.rst`). Run 27's
  scripts ran one at a time beside its sign-off run.
- `flow/pdn.tcl` still carries the full-width rails to the core ring; the
  rail stage cuts them back after the post-route rounds. Dropping
  `-extend_to_core_ring` from the followpins in `flow/pdn.tcl` would
  build the same rails at the floorplan, but every stage would run again,
  and the rail stage would then fail on a database with no rail past the
  core's edge.
- The supply EM check judges each solver segment at the width of the
  widest shape that holds it. The power-grid solver joins a cell pin's
  shapes by 1 mOhm links, so a rail's current can pass through a cell's
  0.26 um VDD finger in the model, and the check then judges it at that
  width (run 26: 0.1847 mA, 71.04% at 0.26 um, 42.0% at the rail's
  0.44 um; `runs/reports/em_hotspot_run26.txt`). Run 27's worst segment
  at 1.25 times the MMSE power is judged at a 0.26 um cell pin shape too
  (46.09%); its cause was not probed.
- Each post-route round's summary lines load the slow and fast corners in
  one session, and there the forwarded `sym_clk` takes fast-corner
  delays against slow-corner data: -3.13 ns on `sym_data[6]` where one
  corner a session meets setup (`runs/reports/eco_run26.txt`). The rounds
  false-path the symbol port before each repair, so only those lines
  carry the figure; the run records take their setup figures from
  `flow/timing_report.tcl`, one corner a session.
- Every repair step of a post-route round runs on Steiner estimates, and
  each net that a step resizes or swaps pins on is estimated from then
  on: `u_sram_wk1`'s 1,668 um read-data net reads 0.10 pF there against
  the SPEF's 0.42 pF (`runs/estimate_probe.tcl`). The figures that a
  round prints after a repair step are therefore not those of its wires
  (run 26's first round: +0.11 ns after its setup repair, -1.43 ns
  extracted after the round).
- The conjugation of the solver multiplier's b operand stays in stage 3.
  Taken ahead of stage 1 it was proved equal to the RTL, but it costs the
  stage-1 operand path 2.89 ns, while the select it removes holds
  +5.01 ns on run 22's placement (`runs/close_22.rst`,
  `runs/conj_ahead_of_stage1.patch`).
- Weaknesses of the bench: the zero-fill check catches framer mutant 92
  by 4 cycles (the RTL clears its bound by 20); mutant 90 also moves the
  MMSE phase of marked blocks in `framing` by 2 cycles, which no check
  bounds; the scan shift simulation does not check that every gated flop
  captures in `scan_mode`, so mutant 16 shows only there
  (`doc/verification.rst`).
- The bench's `spacing_edge` run, the only run with a block at the
  discard threshold of 35,999 cycles, stands beside the bench list, which
  holds twelve runs, sign-off's most. Sign-off's `gatesim` check does not
  run it on the netlists, and at a release its `coverage` and `mutants`
  checks leave it out (`doc/verification.rst`, The discard threshold).
- The views' timing models cover `func` only and are not compared with
  the flat timing; no simulation or equivalence check runs on the views'
  netlist itself (`doc/integration.rst`, Open items).
- Cell count 89,380 against the plan's original 31,000; the corrected
  plan is about 89,000.
- The sign-off `rtl` check rests 598 of 9,912 registers' next states on
  64 random runs of 20,000 cycles, not a proof.
- Release 1.0's database (run 23) keeps the rails joined to the core ring.
  Its worst supply EM figure is 68.15%, on a Metal1 segment judged at
  0.26 um, about 10 um west of the first stripe's centre, as is run 26's
  worst segment.
