include = "signoff/fde_chip.limits.toml"
design = "design.json"
patience = 4

# the flow's output folder; a run of another folder: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# pads: the IO library of each corner, at the core supply of that corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The 30 mA output pads drive the board's 10 pF, above their Liberty
# max_capacitance; their delay tables reach 30 pF, which is what holds them.
[[timing.macro_pin]]
name = ["u_pad_e_sym_*/pad", "u_pad_s_scan_out_*/pad", "u_pad_s_bist_done/pad", "u_pad_s_bist_fail/pad"]
reason = "sg13g2_IOPadOut30mA's pad pin carries a max_capacitance below the interface's 10 pF board load; the pad's timing tables span 10 pF, so the load is held to the tables' range"

[[mode]]
name = "func"
sdc = ["constraints/fde_chip.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/fde_chip.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/fde_chip.sdc"]

# In scan shift and capture the sample domain runs on core_clk through the
# test clock mux, and the shift-mode constraints hold the sample port and
# rst_n at the tester's levels, so no crossing exists in that mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.write_gray*", "u_core.u_smp_rx.write_binary*", "u_core.u_smp_rx.read_gray*", "u_core.u_smp_rx.read_binary*"]
reason = "sample FIFO pointers in Gray code, each bit through a two-flop synchronizer into the other domain; the top bit of the binary count equals the top Gray bit and synthesis shares the flop"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.storage*"]
reason = "sample FIFO words, read into core_clk registers only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "reset asserts asynchronously and deasserts through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "static test mode pin: set before the clocks start and held for the whole test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched on the placed database; the RTL has the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 3 leaves the smp_clk branch of the test clock, so that the next flop captures the old bit whatever the skew between the branches"

# The discard threshold at the pins. The bench list of design.json holds its
# twelve runs, the most that the design check allows; this run of the same
# bench covers a block 35,999 cycles after the last processed one and a block
# 35,998 cycles after it. tests/spacing_edge/run.sh runs it in CI.
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spacing_edge"]

# The threshold one cycle above and one cycle below 35,999 in a copy of the
# project: the spacing_edge run fails on each.
[[fault]]
name = "min_spacing_36000"
patch = "tests/cases/faults/min_spacing_36000.patch"
command = "tests/spacing_edge/run.sh"
says = "frame 1 for sample packet 1 is missing"

[[fault]]
name = "min_spacing_35998"
patch = "tests/cases/faults/min_spacing_35998.patch"
command = "tests/spacing_edge/run.sh"
says = "frame where none is expected, launched one latency after sample packet 2"
