# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits, 57 pads and about
89,000 standard cells, with full scan and memory BIST.

Release 1.0 is tagged `v1.0`. Its release run, run 23, is `make signoff`
at commit a99ed13 on the flow stages that run 20 built from an empty
folder at commit ba62da0; every stage's content hash is unchanged, so none
ran again. Run 23's sign-off run ends with SIGNOFF PASS: 30 checks pass in
`func`, `shift` and `bist` at every corner, the kit's extra DRC rules and
`record` among them, and the pending list is empty. `signoff run
--release` on the same database passes too. The scan simulation, the
four-state check, `make ir-bist`, memory BIST with a stuck bit, supply EM at
1.25 times the MMSE power, the routed reports, the hand-off views read back
and the pinout pass on the same final database (`runs/release_1_0.rst`).
Setup holds +0.016 ns at the slow corner and hold +0.115 ns at the fast
corner with sign-off's standard-cell Liberty (revision 0.1.3). Against the
kit's own revision 0.1.4 setup misses by 0.23 ns (Open).

The RTL changed after release 1.0, at commit 800bfab: the synchronized
`bist_mode` now stops the transform, the solver, the slicer pass, the
channel update and the formatter, so that the symbol outputs go low within
6 cycles of BIST entry. Release 1.0's database is of the RTL before that
change. The layout of the current RTL is run 26, with 220 um pin
channels (`runs/runs.rst`); it is not yet signed off (State, Open).

![fde_chip: run 20's GDS with seal ring, pads, the two columns of six SRAM strips, the power grid and fill](runs/images/6_final_gds_run20.png)

## Targets and results

Figures come from run 23 (sign-off run at commit a99ed13, the steps after
it at 7f7e331) unless the last column names another run (`runs/runs.rst`).
Run 23's final DEF and netlist are those of runs 20 and 17f (same
checksums), and every figure of its sign-off report equals run 20's except
the control-logic mutants and the simulation time. "Open" means the target
is not yet met.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | sign-off `slack`, routed: +0.016 ns at worst (`func` and `bist` slow, the solver multiplier's carry chain), standard cells from the platform's Liberty revision 0.1.3; -0.23 ns over 11 endpoints with the kit's revision 0.1.4 | met at sign-off; open against revision 0.1.4 | `runs/reports/make_signoff_run23.txt`, `runs/reports/liberty_revision_run23.txt`, `runs/reports/signoff_run23_paths.txt` |
| Setup of the final database, every late step in, with the kit's Liberty revision 0.1.4 (the plan's budget as restated at closure) | -0.23 ns over 11 endpoints (TNS -1.22 ns) on sign-off's SPEF; +0.016 ns with sign-off's revision 0.1.3; three attempts missed (runs 19, 21, 22); a fourth (run 24) reads -1.97 ns after its first post-route round | open | `runs/reports/liberty_revision_run23.txt`, `runs/close_22.rst` |
| Hold at slow and fast corners, 50 ps uncertainty | sign-off `slack`, routed: passes in every mode and corner, +0.115 ns at worst (`core_clk`, fast corner) | met | `runs/reports/make_signoff_run23.txt` |
| Memory clock 0.5 to 1.0 ns ahead of the registers | 0.654 ns at the slow corner (mean arrivals 3.529 and 2.875 ns), routed, extracted SPEF | met | `runs/reports/6_final_checks_run23.txt` |
| Clock-pin edge 150 ps at the typical corner | sign-off `clocks`: 21 of 21 items, port skew included | met | `runs/reports/make_signoff_run23.txt` |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs | met on RTL and on the netlists | sign-off `bench`, `gatesim` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (workload), 33,134 longest | met on RTL | sign-off `bench`, `goals` |
| Three lanes take about 24,000 cycles a block (the model chapter gives 30,060 with a clear and an MMSE phase of 8,266) | LANES = 3, RTL: 31,077 cycles with a clear, 30,565 without, MMSE phase 9,275 (as at two lanes); the delivered design has two lanes | open: not met | `tests/schedule/run.sh`, `runs/reports/schedule_lanes.txt` |
| About 31,000 standard cells, corrected to about 89,000 at LANES = 2 (ceiling 1.5 x 62,000) | 89,188 synthesized cells (sign-off `size`); 83,039 without buffers and ties, by unit in `doc/specification.rst` (Size) | met against the corrected plan and the ceiling | `runs/reports/make_signoff_run23.txt` |
| Utilization 52% at RTL freeze | 51.86% routed: 1,623,727 um2 of cells without fill and decap, 1,801,229 um2 of macros, core 6,604,489 um2; 52.65% on the signed-off database, after repair | met at freeze | run 13; run 23, `runs/reports/6_final_checks_run23.txt` |
| Die area at most 10,699,441 um2 (3,271 um square) | 3,271 x 3,271 um (10.70 mm2), core 2,569.44 x 2,570.40 um | met (sign-off `goals`) | `runs/reports/make_signoff_run23.txt` |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch; test time 97.3 ms for 1,000 patterns, L = V x (N + 1) + N (Survey of Partial Scan Methodologies, slide 4); flush and capture simulation pass on the final netlist; `shift` timing passes at sign-off | met | `runs/reports/scan_run23.txt`, `runs/reports/make_signoff_run23.txt` |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles; the bench's `bist` run on the final netlist ends with `bist_done` after 5,129 cycles and `bist_fail` low | met on RTL and on the final netlist | bench `+test=bist`; `runs/reports/ir_bist_run23.txt` |
| Static IR drop under 2% at 1.25 times MMSE power | sign-off `ir`: 0.327% (3.92 mV) at the MMSE window's 66.78 mW, fed at the supply pads; a static drop scales with the current, so 0.409% at 1.25 times | met in `func` | `runs/reports/make_signoff_run23.txt` |
| Static IR drop in `bist` mode, reported beside it | `make ir-bist` on the final database: 0.577% on VDD (6.92 mV), 0.431% on VSS at the BIST window's 136.23 mW, 94.28 mW of it in the 12 SRAMs; 0.721% at 1.25 times | met | `runs/reports/ir_bist_run23.txt` |
| Supply EM under 70% of the LEF DC limit | `make ir-bist` with `flow/checks/supply_em.py` on the final database at the BIST window's activity: straps 11.92% at most (Metal4), vias 3.92% at most (TopVia1); the worst Metal1 rail segment into a cell pin 68.15% | met | `runs/reports/ir_bist_run23.txt` |
| Supply EM at 1.25 times the MMSE power | `make em-mmse`: sign-off's `ir` currents of the MMSE window times 1.25; the worst Metal1 rail segment 49.18%, straps 6.55% at most, vias 2.22% at most | met | `runs/reports/em_mmse_run23.txt` |
| Memory BIST finds a fault | `tests/bist/run.sh` on the final netlist: one bit cell stuck at 1 in `u_core.u_sram_ch3.u_macro` gives `bist_fail` high at `bist_done` after 5,129 cycles, and the run names the macro | met | `runs/reports/bist_run23.txt` |
| Hand-off views | 12 files: GDS with seal ring and fill, abstract LEF, netlist, SDC per mode, Liberty and SPEF per corner; each read back by OpenROAD, OpenSTA or KLayout (`flow/views_check.sh`), sizes and SHA-256 in `doc/views_manifest.rst` | met | `runs/reports/make_signoff_run23.txt` |
| Spare cells within 150 um of every cell | 115.2 um at worst over 106,592 cells (2,563 spare cells) | met | `runs/reports/6_final_checks_run23.txt` |
| LVS | sign-off `lvs` on the routed GDS: 24 of 24 items | met | `runs/reports/make_signoff_run23.txt` |
| Antenna, decap, filler, DRC, density | sign-off `antenna` passes; sign-off `drc` on the routed GDS with seal ring and fill: every rule passes, density and extra rules included; no empty site after filler (`flow/checks/decap_gaps.py`, one site) | met | `runs/reports/make_signoff_run23.txt`, `runs/reports/6_final_checks_run23.txt` |
| Slew, capacitance and fanout limits | sign-off `electrical`: 28 of 28 items | met | `runs/reports/make_signoff_run23.txt` |

| Verification figure | Value | Run |
|---|---|---|
| Bench runs passing on RTL | 12 of 12 (16 items) | sign-off `bench`, run 23 |
| Gate-level runs, synthesized and final netlists, three random starts and all ones | 24 of 24 items | sign-off `gatesim`, run 23 |
| Final netlist against synthesized netlist | equiv passes | sign-off `equiv`, run 23 |
| Final netlist against the RTL | rtl passes; 597 of 32,962 compare points rest on 20,000 random cycles, not a proof | sign-off `rtl`, run 23 |
| Crossings, listed schemes | 10 of 10 | sign-off `crossings`, run 23 |
| Line and branch coverage | 99.2%, 98.5% (bar 90%) | sign-off `coverage`, run 23 |
| Mutants caught, all modules; control logic | 26 of 30 (bar 85%); 20 of 20 (bar 70%). The four survivors change no output, or show only in a scan capture check (`doc/verification.rst`) | sign-off `mutants`, default seed, run 23 |
| Four-state check, no output unknown after reset | 62 passed | `tests/xcheck/run.sh`, run 23 |
| BIST entry during a frame and in every phase, LANES = 2 and 3 | 114 of 114 runs; symbol outputs low from edge 3 to 6 after the pad's rise; 58 of 114 on the RTL before commit 800bfab | `tests/bist_entry/run.sh`, `runs/reports/bist_entry_before_after.txt` |

## Commands

| Command | Result |
|---|---|
| `make ci` | The CI checks (`tests/ci.sh`, which `.ci/run` calls after installing what it uses; on a clean clone of the release commit 446aef7 with an empty HOME: 7 passed, 0 failed, 20 minutes): sign-off groups lock, design, bench, coverage and mutants; the model's checks; the four-state check; the flow through scan stitching with its checks; the scan shift and capture simulation of the stitched netlist, with its bad input; the flow's own checks with their bad inputs; `signoff --early` on the placed database |
| `make place` | Synthesis, floorplan, column anchors, global placement, scan stitching and detailed placement |
| `make cts`, `make shift-hold`, `make grt`, `make route` | Clock trees and repair, hold repair with the `shift` constraints, global route with band buffers and repair on the global routes, antenna repair and decap, detailed route with antenna repair |
| `make eco`, `make eco-shift`, `make eco-drv`, `make eco-drv-setup` | Post-route repair on extracted parasitics with incremental routing, a hold round with the `shift` constraints, then the drv round: rebuffer chains that buffer no distance removed, slew and capacitance misses mended at their drivers on extracted wires, setup by sizing and hold; then the drv_setup round: the same, after buffer removal on the paths within 0.1 ns of setup, and with a stronger driver or a buffer at each stage of those paths over 0.5 ns of transition; `make eco2` runs a second `func` round instead |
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
| `make signoff` | The flow from a clean checkout to the GDS, the whole sign-off run on it, then on the same final database: the scan simulation, the four-state check, `make ir-bist`, `make bist-netlist`, `make em-mmse`, `make ir-maps`, `make reports`, `make views`, `make views-check`, `make liberty-probe` and `make pinout` |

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
| `doc/checklist.rst` | Sign-off checklist of run 23: each target's bar, figure and state, generated by `flow/checklist.py` (138 met, 1 not met) |
| `doc/views_manifest.rst` | The hand-off views of run 23 with sizes and SHA-256, generated by `flow/views_check.sh` |
| `runs/` | Run table, run records (the release: `runs/release_1_0.rst`), pictures and report excerpts |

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

## RTL freeze

The RTL is frozen. The RTL files are unchanged since commit 800bfab,
which stops the phase engines and the formatter at BIST entry; the
failing test is `tests/bist_entry/run.sh`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## State

Closed:

- Release 1.0 (`runs/release_1_0.rst`): run 23's `make signoff` gives
  SIGNOFF PASS with the kit's extra DRC rules, and `signoff run
  --release` passes on the same database. Every project script of
  `make signoff` passes on that database: scan flush and capture through
  the four chains with the lockup latch, the four-state check, IR drop
  and supply EM in the BIST window, memory BIST with a stuck bit that
  names its macro, supply EM at 1.25 times the MMSE power, the routed
  reports, the views read back, the Liberty probe and the pinout.
- One `make signoff` of commit ba62da0 from an empty flow folder gives
  SIGNOFF PASS (run 20, `runs/run_20.rst`). Run 23 keeps its flow stages
  by their content hashes.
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
  extracted parasitics, filler, seal ring and fill. Each stage and each
  step of `make signoff` leaves its commit and wall time in the run
  folder's `stages.log`.
- Hand-off: integration notes (`doc/integration.rst`), the checklist
  record (`doc/checklist.rst`, 138 met, 1 not met, 0 not measured), the
  views' manifest (`doc/views_manifest.rst`) and the pinout
  (`doc/pinout.rst`), each from run 23.
- Mutants: 26 of 30 and 20 of 20 in the control logic (run 23). The four
  survivors are explained in `doc/verification.rst`.
- Three users: the model's check gives the training blocks after which
  the estimates settle (27 to 28 at U = 3) and the host rule of 24, 28
  and 32 blocks for one, two and three users (`doc/specification.rst`,
  Training).
- Planned size corrected to about 89,000 cells at LANES = 2, with the
  table by unit (`doc/specification.rst`, Size).

Open:

- Sign-off of the current RTL (commit 800bfab). Release 1.0's SIGNOFF
  PASS, the checklist, the integration notes' figures, the views'
  manifest and the pinout are of the RTL before it. Run 25 laid out the
  current RTL with 180 um pin channels (`runs/runs.rst`). Its global
  route left 150 gcells in overflow after its setup repair, 132 of them
  at the east column's inner edge (`runs/reports/grt_run25.txt`), and
  276 routed nets run over twice their pins' span, 126 of them at that
  edge (`runs/routed_detours.py`). Its first post-route round cleared
  the route stage's four Metal5 shorts of `net26002` and left 0 router
  violations and 0 antenna nets, but setup read -2.48 ns and TNS
  -111.00 ns on extracted wires, against -0.52 ns and -7.56 ns in run
  20; each worst path carries a detoured net of 0.4 to 0.5 pF on a small
  gate (`runs/reports/eco_run25.txt`). The rounds re-route each repaired
  net through the same congestion, so run 25 was stopped in its second
  round. On the same netlist the first global route leaves 2 gcells in
  overflow and 152 detoured nets with 220 um pin channels, against 148
  and 499 at 180 um (`runs/reports/grt_channels_run26.txt`). Run 26
  lays out the current RTL with 220 um channels from an empty folder,
  at commit d865ade; every stage up to the route stage ran at that
  commit. Its global-route stage took 5,299 s against run
  25's 7,893 s and left 1 gcell in overflow on the first route and 16
  after its setup repair (run 25: 190 and 150); the setup repair ended at
  -0.71 ns, TNS -12.79 ns on global-route parasitics (run 25: -3.15 ns,
  -51.00 ns), and the stage's antenna repair ran
  (`runs/reports/grt_run26.txt`,
  `runs/images/5_1_grt_congestion_run26.png`). Its route stage took
  4,175 s and left 0 router violations and 0 antenna nets; 130 routed
  nets run over twice their pins' span (run 25: 276). Extracted, before
  the first post-route round, setup reads -3.12 ns and TNS -83.83 ns
  (run 25: -4.85 ns, -131.96 ns), and +0.11 ns after that round's setup
  repair on its estimates (run 25: -1.48 ns)
  (`runs/reports/route_run26.txt`). The post-route rounds of commit
  8fb8841 read, one corner a session, -1.43 ns and TNS -11.96 ns after
  the first round (run 25: -2.48 ns, -111.00 ns) and -1.25 ns and TNS
  -2.18 ns after the drv round; the worst path there is `u_sram_wk1`'s
  read data through a 1,668 um net of 0.42 pF on a `mux2_1`. The
  drv_setup round stopped in its placement check: its buffer removal
  resized two cells that then stayed locked at their old width, and it
  read its slow stages on Steiner estimates, where it found 1 of the 25
  that the SPEF shows (`runs/reports/eco_run26.txt`). Commits 22a20a4
  and 4471243 mend both in `flow/eco.tcl`, so the rounds run again from
  the first at commit e0d2f93. The first round gives the same figures as
  before (-1.43 ns, TNS -11.96 ns, 1,116 nets changed), and the shift
  round finds no hold miss; the drv round's database has the same MD5
  checksum as the first pass's. A probe folder ran the mended drv_setup
  round on that database: 25 slow stages found on the SPEF, 7 drivers resized and
  18 buffers inserted, and after the round +0.09 ns setup and +0.08 ns
  hold on the flow's extraction with the kit's Liberty. A sign-off run on
  that probe's GDS, without `--record`, passed every check that reported
  before this commit, `slack` among them: +0.170 ns setup at the slow
  corner in `func` and `bist` (`u_sram_ch5`'s read data) and +0.116 ns
  hold at the fast corner; `lvs`, `ir`, `routing`, `gatesim`,
  `mutants`, `drc`, `goals` and `record` had not reported, so it has no
  verdict (`runs/reports/signoff_probe_r26x.txt`). Run 26's own
  drv_setup round ran at the time of this commit; its filler, GDS,
  sign-off run and the project's scripts have not run.
- A full layout of the current RTL takes longer than one working
  session: run 26's flow reached the end of its route stage in 2.9 hours
  from an empty folder, and each post-route round runs three detailed
  routes (run 25's first round: 5,021 s). The stages are kept by content
  hash, so `make signoff` resumes at the first stage whose inputs
  changed.
- Three lanes: a block with a clear takes 31,077 cycles at LANES = 3 and
  the MMSE phase 9,275 cycles, against the model chapter's 30,060 and
  8,266 and the requirements' about 24,000 (`tests/schedule/run.sh`).
  The solver runs 18 cycles a bin on two lanes at every lane count. The
  delivered design has two lanes.
- Setup against the kit's standard-cell Liberty, revision 0.1.4: run 23
  reads -0.23 ns over 11 endpoints (TNS -1.22 ns) on sign-off's SPEF:
  five in the solver multiplier's stages 3 and 4, five of the solver's
  input registers and one memory address register
  (`runs/reports/liberty_revision_run23.txt`). Sign-off reads the flow
  platform's revision 0.1.3 and passes with +0.016 ns. Three attempts
  missed: a logic eco on the routed database (run 19, -0.48 ns on
  placement estimates); the delay mapping of stages 3 and 4 in synthesis
  (run 21, stopped at the route stage on 122 gcells of overflow); that
  mapping with 220 um pin channels and no buffering in the global-route
  stage's setup repair (run 22). Run 22 met its aims in the multiplier
  (+0.50 ns or more) and at the channels' mouths (10 gcells of
  overflow), but without those buffers its long nets round the memory
  columns stayed unbuffered: -1.76 ns, TNS -117.73 ns after the drv round
  (`runs/close_22.rst`). Run 24 (branch `r24`) restores those buffers.
  Routed, before any post-route round, it reads -2.32 ns and TNS
  -66.56 ns with the kit's Liberty (run 20: -2.15 ns, -40.50 ns; run 22:
  -2.12 ns, -122.01 ns), with the multiplier's stages at +0.52 ns or
  more (`runs/reports/route_compare_run24.txt`). After its first
  post-route round it reads -1.97 ns and TNS -48.05 ns on the flow's
  extraction (run 20: -0.52 ns, -7.56 ns); its later rounds had not run
  at the time of this commit, and its flow is not part of this commit's
  flow.
- `make signoff` from an empty folder took 8.81 hours on run 20 (flow
  6.56 hours, sign-off run 1.61 hours, the project's scripts 0.64
  hours), beside other runs, against an aim of about 6 hours. The
  global-route stage (94 minutes) and the four post-route rounds (3.5
  hours) take 57% of it. Run 23's sign-off run took 2.0 hours at `-j 4`,
  its steps after it 0.49 hours.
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
- The worst Metal1 rail segment into a cell pin carries 68.15% of its DC
  limit in the BIST window, 1.85 points under 70%.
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
- The views' timing models cover `func` only and are not compared with
  the flat timing; no simulation or equivalence check runs on the views'
  netlist itself (`doc/integration.rst`, Open items).
- Cell count 89,188 against the plan's original 31,000; the corrected
  plan is about 89,000.
- The sign-off `rtl` check rests 597 of 32,962 compare points on 20,000
  random cycles, not a proof.
