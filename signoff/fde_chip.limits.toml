# fde_chip: the specification's limits for the one sign-off level (the whole chip, flat).
# Source: the requirements (Targets, Implementation) and the architecture plan (sections 1, 2 and 8).

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # a ceiling: twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25x the MMSE-phase power, restated at that power (static drop is linear in current)

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # the grid runs on TopMetal1 and TopMetal2

[decks]
density = true                      # the final GDS carries fill: IHP metal and active density rules

[power]
from_ns = "mmse_start_ns"           # the MMSE phase of the sustained workload, from the bench's FIGURE lines
to_ns = "mmse_end_ns"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.695                # every crossing and asynchronous input: at most one core period

# Clocks. Each entry names its modes: the first entry that matches binds.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.695                   # 115 MHz
uncertainty_ns = [0.05, 0.26]       # hold, setup
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "shift", "bist"]
period_ns = 20.0                    # 50 MHz sample port forwarded clock, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]
optional = true
[[timing.clock]]
name = ["sym_clk"]
modes = ["func", "bist"]
period_ns = 34.78                   # symbol port forwarded clock, a quarter of core_clk
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = ["sym_clk"]
modes = ["shift"]
period_ns = 160.0                   # a quarter of the shift clock
uncertainty_ns = [0.05, 0.26]
optional = true

# Ports. Budgets count from the clock's edge at its pin.
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]               # min, max input delay from smp_clk
against = "pin"
[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_start", "sym_err", "sym_clk"]
modes = ["func", "bist"]
output_ns = [0.0, 14.0]             # min, max output delay to sym_clk
load_ff = 10000.0                   # 10 pF board load
against = "pin"
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [1.0, 10.0]              # tester timing at 25 MHz; scan_en is free in shift (shift and capture)
against = "pin"
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000.0
against = "pin"
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"             # the board's driver at every input
load_ff = 10000.0                   # the board's load at every output

# Goals from the bench's FIGURE lines.
[[goal]]
figure = "bench_max_latency_cycles"     # block latency: constant 40,000 core cycles
max = 40000
[[goal]]
figure = "bench_min_latency_cycles"
min = 40000
[[goal]]
figure = "bench_max_block_cycles"       # throughput: a block is processed before the next may start: the
max = 35990                             # 36,000-cycle minimum spacing at the pins, less the synchronizer's spread

# Outline at RTL freeze: 52% utilization (standard cells without fill and decap, and the
# twelve SRAMs, over the core) gives a 2,569.44 x 2,570.40 um core in a 3,271 um square die.
[[goal]]
figure = "die_area_um2"
max = 10699441                          # 3,271 x 3,271 um
