# fde_chip: seabed gateway frequency-domain equalizer

`fde_chip` is the multiuser single-carrier frequency-domain equalizer of a
seabed acoustic gateway, in IHP SG13G2. It takes four hydrophone streams,
separates up to three cyclic-prefixed QPSK users in each 512-symbol block with
an MMSE solver per bin, tracks each user's residual Doppler with a
second-order phase loop, re-estimates every channel by LMS, and sends the
decisions a constant 40,000 core cycles after each block's last sample. The
core runs at 115 MHz with 12 SRAMs of 512 x 64 bits and 57 pads.

Run 17f is the best routed database. The whole sign-off run on it gives
SIGNOFF PASS with 29 groups passing in `func`, `shift` and `bist` at
every corner, and an empty pending list, at commit f7cab26
(`runs/reports/signoff_run17f.txt`) and again through `make signoff`
with its flow stages kept at commit f58dc51
(`runs/reports/make_signoff_run17f.txt`). Setup is +0.016 ns at the slow
corner and hold +0.115 ns at the fast corner, with sign-off's
standard-cell Liberty (the flow platform's copy, revision 0.1.3); against
the kit's own revision 0.1.4 setup misses by 0.23 ns (State, Open). Drc,
lvs, antenna, clocks, electrical, crossings, equiv, rtl, gatesim, ir and
mutants pass. Run 17f's stages ran at several commits, so no single
`make signoff` from an empty `build/` has yet given SIGNOFF PASS, and the
design is not yet signed off in that sense. The flow files of this
commit, the same as those of commit 7c312bf, differ from those that ran
run 17f's stages only in code that those stages do not run. Run 20 runs
them from an empty folder; its synthesis, placement, clock-tree and
detailed-route databases are identical to run 17's.
The flow runs from RTL to a GDS with seal ring and fill on the full
chip: repair on the global routes, detailed route with no router
violation, a post-route round in `func`, a hold round in `shift`, two
drv rounds on extracted parasitics, filler.

![routed layout of run 17f: SRAM strips in two columns with their pin channels, logic in the centre column, pads and seal ring round it](runs/images/6_final_layout_run17f.png)

## Targets and results

Figures come from the runs named in the last column (`runs/runs.rst`).
Run 17f is run 17d's drv database taken through the drv_setup round with
the flow files of commit 50c5ff5 and the setting of commit f7cab26, then
filler and GDS (`runs/close_17.rst`). Run 17d is run 17's `shift`-round
database taken through the drv round, filler and GDS with the flow files
of commit e02c88f.
Run 17 ran the flow files of commit 464191b to the detailed route and
those of commit 7db54c2 from the post-route round. Run 16 ran the flow
files of commit ec85a8e (`runs/close_16.rst`). Run 15 ran the flow files
of commit cf0322f from synthesis to the detailed route and those of
commit a5cb6a4 from the post-route repair to the GDS
(`runs/close_15.rst`). Run 14 ran commit 4c523e4 (`runs/eco_14.rst`).
"Open" means the target is not yet met or not yet measured.

| Target (the requirements) | Measured | State | Run |
|---|---|---|---|
| Core clock 115 MHz, slow corner, OCV, 0.26 ns setup uncertainty | sign-off `slack`, routed: +0.016 ns at worst (`func` and `bist` slow, the solver multiplier's carry chain), standard cells from the platform's Liberty revision 0.1.3; -0.23 ns over 11 endpoints with the kit's revision 0.1.4 | met at sign-off; open against revision 0.1.4 | run 17f, `runs/reports/signoff_run17f.txt`, `runs/reports/signoff_run17f_paths.txt`, `runs/reports/liberty_revision_run17f.txt` |
| Routed setup margin before antenna repair, fill, decap and spares (plan budget +0.15 ns, not below 0 after them) | +0.016 ns at sign-off with all of them in; decap and spares go in before the detailed route, so no figure before them exists | not below 0: met; +0.15 ns budget: not met | run 17f |
| Hold at slow and fast corners, 50 ps uncertainty | sign-off `slack`, routed: passes in every mode and corner, +0.115 ns at worst (`core_clk`, fast corner) | met | run 17f, `runs/reports/signoff_run17f_paths.txt` |
| Memory clock 0.5 to 1.0 ns ahead of the registers | 0.654 ns at the slow corner (mean arrivals 3.529 and 2.875 ns), routed, extracted SPEF | met | run 17f, `runs/reports/6_final_checks_run17f.txt` |
| Clock-pin edge 150 ps at the typical corner | sign-off `clocks`: 21 of 21 items, port skew included | met | run 17f, `runs/reports/signoff_run17f.txt` |
| Block latency exactly 40,000 cycles | 40,000 for every frame of all 12 bench runs | met on RTL and on the netlists | sign-off `bench`, `gatesim` |
| Block spacing 36,000 cycles; processing within 35,990 | 32,622 cycles a block (workload), 33,134 longest | met on RTL | sign-off `bench`, `goals` |
| About 31,000 standard cells (ceiling 1.5 x 62,000) | 89,188 synthesized cells (sign-off `size`) | passes the ceiling; 2.9 times the plan | run 13 |
| Utilization 52% at RTL freeze | 51.86% routed: 1,623,727 um2 of cells without fill and decap, 1,801,229 um2 of macros, core 6,604,489 um2; 52.65% on the signed-off database, after repair | met at freeze | run 13, run 17f, `flow/checks/utilization.py` |
| Die area | 3,271 x 3,271 um (10.70 mm2), core 2,569.44 x 2,570.40 um | goal of the specification | run 13, `2_floorplan` |
| Full scan, four balanced chains at 25 MHz | 9,713 scan flops, chains of 2,428 to 2,429, one lockup latch; test time 97.3 ms for 1,000 patterns, L = V x (N + 1) + N (Survey of Partial Scan Methodologies, slide 4); flush and capture simulation pass on the final netlist; `shift` timing passes at sign-off | met | run 17 chain report, run 17f, `runs/reports/scan_run17f.txt`, `runs/reports/signoff_run17f.txt` |
| Memory BIST at 115 MHz | March C- on all 12 SRAMs, 5,129 cycles; the bench's `bist` run on the final netlist ends with `bist_done` after 5,129 cycles and `bist_fail` low | met on RTL and on the final netlist | bench `+test=bist`; run 17f, `runs/reports/ir_bist_run17f.txt` |
| Static IR drop under 2% at 1.25 times MMSE power | sign-off `ir`: 0.41% (4.9 mV) at the workload's 63.47 mW, fed at the supply pads; a static drop scales with the current, so 0.51% at 1.25 times | met in `func` | run 13 |
| Static IR drop in `bist` mode, reported beside it | `make ir-bist` on the final database: 0.577% on VDD (6.92 mV), 0.431% on VSS at the BIST window's 136.23 mW, 94.28 mW of it in the 12 SRAMs; 0.721% at 1.25 times | met | run 17f, `runs/reports/ir_bist_run17f.txt` |
| Supply EM under 70% of the LEF DC limit | `make ir-bist` with `flow/checks/supply_em.py` on the final database at the BIST window's activity: straps 11.92% at most (Metal4), vias 3.92% at most (TopVia1); the worst Metal1 rail segment into a cell pin 68.15% | met | run 17f, `runs/reports/ir_bist_run17f.txt` |
| Spare cells within 150 um of every cell | 115.2 um at worst over 106,592 cells (2,563 spare cells) | met | run 17f, `runs/reports/6_final_checks_run17f.txt` |
| LVS | sign-off `lvs` on the routed GDS: 24 of 24 items | met | run 17f, `runs/reports/signoff_run17f.txt` |
| Antenna, decap, filler, DRC, density | sign-off `antenna` passes; sign-off `drc` on the routed GDS with seal ring and fill: every rule passes, density and extra rules included | met | run 17f, `runs/reports/signoff_run17f.txt` |
| Slew, capacitance and fanout limits | sign-off `electrical`: 28 of 28 items | met | run 17f, `runs/reports/signoff_run17f.txt` |

| Verification figure | Value | Run |
|---|---|---|
| Bench runs passing on RTL | 12 of 12 (16 items) | sign-off `bench` |
| Gate-level runs, synthesized and final netlists, three random starts and all ones | 24 of 24 items | sign-off `gatesim`, run 17f (`runs/reports/signoff_run17f.txt`) |
| Final netlist against synthesized netlist | equiv passes | sign-off `equiv`, run 17f (`runs/reports/signoff_run17f.txt`) |
| Final netlist against the RTL | rtl passes; 602 of 32,962 compare points rest on 20,000 random cycles, not a proof | sign-off `rtl`, run 17f (`runs/reports/signoff_run17f.txt`) |
| Crossings, listed schemes | 10 of 10 | sign-off `crossings` on run 17f's final database (`runs/reports/signoff_run17f.txt`) |
| Line and branch coverage | 99.2%, 98.5% (bar 90%) | sign-off `coverage` |
| Mutants caught, all modules | 26 of 30 (bar 85%): the four survivors are two that change no output and two that show only in scan-mode data, whose value the interface does not define (`doc/verification.rst`) | sign-off `mutants`, default seed, on the bench of this commit |
| Four-state check, no output unknown after reset | 62 passed | `tests/xcheck/run.sh` |

## Commands

| Command | Result |
|---|---|
| `make ci` | The CI checks (`tests/ci.sh`): sign-off groups lock, design, bench, coverage and mutants; the model's checks; the four-state check; the flow through scan stitching with its checks; the scan shift and capture simulation of the stitched netlist, with its bad input; the flow's own checks with their bad inputs; `signoff --early` on the placed database |
| `make place` | Synthesis, floorplan, column anchors, global placement, scan stitching and detailed placement |
| `make cts`, `make shift-hold`, `make grt`, `make route` | Clock trees and repair, hold repair with the `shift` constraints, global route with band buffers and repair on the global routes, antenna repair and decap, detailed route with antenna repair |
| `make eco`, `make eco-shift`, `make eco-drv`, `make eco-drv-setup` | Post-route repair on extracted parasitics with incremental routing, a hold round with the `shift` constraints, then the drv round: rebuffer chains that buffer no distance removed, slew and capacitance misses mended at their drivers on extracted wires, setup by sizing and hold; then the drv_setup round: the same, after buffer removal on the paths within 0.1 ns of setup, and with a stronger driver or a buffer at each stage of those paths over 0.5 ns of transition; `make eco2` runs a second `func` round instead |
| `make final` | Filler and the final database |
| `make gds` | The GDS with seal ring and fill |
| `make views` | The hand-off views of the final database in `$(FLOW_OUT)/views` (`VIEWS_OUT`): GDS, abstract LEF, netlist without physical-only cells, SDC per mode, SPEF and Liberty timing model per corner; the models come from sign-off's Liberty, with the supply ports as `pg_pin` groups and each corner's `voltage_map` |
| `make reports` | Timing and clocks at three corners with extracted parasitics, utilization, spare distance, decap gaps and pictures |
| `make pinout` | `doc/pinout.rst` from the database |
| `make ir-bist` | Static IR drop of memory BIST: the bench's `bist` run on the database's netlist for the activity, the drop of VDD and VSS fed at the supply pads (`IR_BIST_INPUT`, default `6_final.odb`); then supply electromigration of every rail, strap and via against 70% of the LEF DC limit |
| `signoff run signoff/fde_chip.toml` | The whole sign-off run; `-D flow=build/NAME` runs it on another flow folder |
| `make signoff` | The flow from a clean checkout to the GDS, the whole sign-off run on it, then the scan simulation, the four-state check, `make ir-bist`, `make reports` and `make views` on the same final database |

`signoff` (version 1.6d) is the project's sign-off tool and must be on the
path, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus 13,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and is rebuilt from the committed files. Only the verdict SIGNOFF
PASS signs the design off; run 17f has it (commits f7cab26 and f58dc51).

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
| `doc/checklist.rst` | Sign-off checklist of run 17f: each target's bar, figure and state, generated by `flow/checklist.py` |
| `runs/` | Run table, run records, pictures and report excerpts |

## RTL freeze

The RTL is frozen at this commit. The RTL files are unchanged since
commit b7a514a. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit message.

## State

Closed at this commit:

- Specification, model, full RTL at LANES = 2, bench, constraints for
  `func`, `shift` and `bist`.
- Flow under make with content hashes, from synthesis to the GDS: column
  anchors, scan stitching that ends no piece on a synchronizer, spare
  groups, clock trees with the memories' early branch, split wide tree
  nets and balanced symbol-port registers, setup and hold repair at both
  corners, global route (2 gcells of overflow on run 17, one track each), antenna repair, decap,
  detailed route with no router violation, post-route repair on extracted
  parasitics, filler, seal ring and fill that passes every global density
  rule.
- The routed reports read one extracted SPEF per corner
  (`flow/extract_final.tcl`); on run 13 they read -4.35 ns where sign-off
  read -4.14 ns, on the same path.
- Utilization at freeze 51.86% on run 13's routed die (target 52%).
- Shift mode: the sample port and `rst_n` held at the tester's levels;
  shift-mode hold repair after the clock tree and after the post-route
  round.
- Memory BIST on the final netlist, with its IR drop (review finding
  B4): 0.577% on VDD at 136.23 mW (`make ir-bist`, run 17f's final
  database).
- Hand-off views (`make views`): GDS, abstract LEF, netlist without
  physical-only cells, SDC per mode, SPEF and Liberty timing model per
  corner, written for run 17f (`runs/reports/views_run17f_pg.txt`). The
  timing models read the Liberty that sign-off reads (the flow
  platform's standard cells, revision 0.1.3, and memories; the kit's
  pads). They give VDD, VSS, IOVDD and IOVSS as `pg_pin` groups with the
  corner's `voltage_map`, and each model reads back in OpenSTA
  (`flow/liberty_pg.tcl`, with its bad input in
  `tests/flow/liberty_pg_test.sh`).
- `make signoff` builds the flow to the GDS and runs the sign-off command
  and the project's own scripts on its final database. On run 17f's
  database, with the flow stages kept (`-o gds`), it ends with SIGNOFF
  PASS, scan flush and capture passing, 62 of 62 four-state checks,
  IR drop and supply electromigration passing, every routed report
  passing and 12 hand-off views (commit f58dc51,
  `runs/reports/make_signoff_run17f.txt`). A run from an empty `build/`
  has not ended (run 20, In progress).
- Mutants: 26 of 30 on the default draw (bar 85%).
- The flow's own checks (utilization, decap gaps, spare distance, clock
  report, GDS stage, pinout, congestion picture, supply electromigration)
  and `runs/worst_paths.py`, each seen to fail on a bad input.
- Supply electromigration on run 17f's final database: straps 11.92%
  and vias 3.92% of the DC limit at most, against 70%; the worst Metal1
  rail segment into a cell pin reads 68.15%.
- The post-route rounds: a `func` round on Steiner estimates for the nets
  it changes, a `shift` hold round, the drv round and the drv_setup
  round. On run 17 the drv round removed 29 chains of 622 rebuffer cells
  that the global-route stage's repair strung inside boxes a few tens of
  um wide, resized 53 drivers and buffered 70 nets over a slew or
  capacitance limit on extracted wires, and left no antenna net. The
  drv_setup round (run 17f) removed buffers on the paths within 0.1 ns of
  setup and put a `sg13g2_buf_16` at eight SRAM output multiplexers that
  drove 314 to 418 fF.
- SIGNOFF PASS on run 17f (`runs/reports/signoff_run17f.txt`), in
  `func`, `shift` and `bist` at every corner: 29 groups pass, the pending
  list is empty. Earlier whole runs: run 17 SIGNOFF FAIL, run 17d SIGNOFF
  OPEN (`runs/close_17.rst`).
- Symbol port (review finding B2): sign-off `clocks` passes every item on
  run 17f, port skew and clock edges included.
- Scan: flush and capture simulation of the final netlist pass
  (`runs/reports/scan_run17f.txt`); the simulation runs in CI on the
  stitched database, with a short chain as its own bad input.

In progress at this commit:

- Run 20 runs the flow files of this commit from an empty folder. Its
  synthesis, placement, clock-tree and detailed-route databases are
  identical to run 17's (the same checksums). After the global-route
  stage its cells, places and nets are identical (the same DEF), while
  the database file differs. Its post-route rounds had not ended at this
  commit.

Open:

- No single `make signoff` from an empty `build/` has given SIGNOFF PASS
  yet, so the design is not signed off in the requirements' sense. Run
  20 reproduces run 17f's stages from an empty folder and has reached the
  routed database; its post-route rounds (about 4 hours) and the whole
  sign-off run (about 2 hours) remain.
- Run 21 (commit b0a76e5) mapped the solver multiplier's stages 3 and 4
  for delay in synthesis, in a module of their own, and the rest as
  before; two synthesis runs give the same netlist. On the placed
  database (ideal clocks, kit Liberty, slow corner) setup reads +0.02 ns
  against -0.15 ns for run 17, those registers 1.32 to 1.71 ns better
  and the stage-2 products at their former slack (`runs/place_compare.tcl`,
  `runs/reports/place_compare_run21.txt`). At the end of the
  global-route stage it reads -0.21 ns (TNS -0.21 ns) against -0.76 ns
  (TNS -2.68 ns) for run 17, but leaves 122 gcells in overflow, 168 of
  its 203 tracks at the mouths of the east column's pin channels
  (x 2,100 to 2,200 um; run 17 left 2 gcells over at the west column's
  mouths), and the route stage stops on it (`runs/reports/grt_run21.txt`,
  `runs/images/5_1_grt_congestion_run21.png`). The synthesis change is
  not part of the flow until that overflow is removed.
- The plan's routed setup budget of +0.15 ns before antenna repair, fill,
  decap and spares is not held: the signed margin at the slow corner is
  +0.016 ns with all of them in (review finding B5).
- The global-route stage's repair still strings rebuffer chains; the drv
  round removes them after the route.
- Useful skew by clock-gate moves on the routed database (run 18,
  `runs/close_18.rst`) reached +0.095 ns of setup at sign-off but failed
  hold by 0.018 ns at the fast corner, and -0.13 ns with the kit's
  Liberty. The moves' timer kept the extracted parasitics of the nets
  that a move touched, so a gate leaving or joining a net changed its
  neighbours' clock-gate delay by up to 0.28 ns unseen. The step is not
  part of the flow.
- A logic eco of the solver multiplier's stages 3 and 4 (run 19,
  `runs/close_19.rst`) mapped both for delay and proved them equal to the
  RTL. Without wires they gain 1.3 to 1.7 ns. Put into the finished rows,
  they read -0.48 ns with the kit's Liberty on placement estimates, where
  the signed-off database reads -0.11 ns: the sign select `conj_2` feeds
  about 130 gates through a 1.94 ns buffer tree, and the cells land in
  the row gaps away from their registers. The round is not part of the
  flow. Setup against revision 0.1.4 needs stages 3 and 4 mapped for
  delay in synthesis and stage 2 left to the area mapping (a delay
  mapping of the whole multiplier costs the Booth stage 0.72 to 0.85 ns,
  `runs/reports/msub_mapping.txt`), then a full flow run.
- The worst Metal1 rail segment into a cell pin carries 68.15% of its DC
  limit in the BIST window, 1.85 points under the 70% that the straps
  and vias are held to.
- Sign-off times the standard cells with the flow platform's Liberty,
  revision 0.1.3. Against the kit's own `libs.ref` copy, revision 0.1.4,
  which the flow reads, run 17f misses setup at the slow corner by
  0.23 ns over 11 endpoints (TNS -1.22 ns), all in the solver
  multiplier's carry chains, on sign-off's own SPEF
  (`runs/liberty_probe.tcl`, `runs/reports/liberty_revision_run17f.txt`).
  The two revisions hold the same delay tables; revision 0.1.4 gives each
  input pin a capacitance range, whose upper end, which the timer takes
  for late paths, is 11.3% above revision 0.1.3's single value on average
  (`runs/liberty_compare.py`, `runs/reports/liberty_compare_slow.txt`).
  The SIGNOFF PASS holds for revision 0.1.3 only.
- Cell count: 89,188 against the plan's 31,000.
- With the reset training count of 4 blocks, three users need about 10
  training blocks to converge (`doc/model.rst`).
