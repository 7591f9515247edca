# Clock trees, the memories' early clock branch, and setup and hold repair.
#
# The registers get one tree per clock from TritonCTS. The 24 memory clock
# pins (A_CLK and A_BIST_CLK of the 12 macros) are taken off core_clk first
# and get a tree of their own, hung on the register tree at the net whose
# arrival puts them 0.5 to 1.0 ns ahead of the registers (the plan, section
# Memories): the read path gains that time and the input side gives it.
# The gated subtrees are then balanced against the ungated registers.
source flow/load_corners.tcl
source flow/sram_clock.tcl
source flow/clock_balance.tcl
set_dont_use $dont_use

# Step 1: the symbol clock divider beside its pad. Its output is the
# forwarded sym_clk; placed by its logic it sat 800 um from the pad.
set block [ord::get_db_block]
set divider [$block findInst {u_core.u_sym_tx.sym_clk$_DFFE_PN0P_}]
if {$divider == "NULL"} {
  error "cts: the sym_clk divider flop is missing"
}
$divider setLocation [ord::microns_to_dbu $sym_divider_x_um] [ord::microns_to_dbu $sym_divider_y_um]
$divider setPlacementStatus PLACED

# The divider drives only its pad. Its other loads (the divider's own logic,
# the output registers' load enable and the next scan flop) move behind a
# buffer: the timer treats the whole net as clock network, which the repair
# leaves alone, and with them on it the output edge took 1.1 ns.
set db [ord::get_db]
$divider swapMaster [$db findMaster sg13g2_sdfrbpq_2]
set divider_net [[$divider findITerm Q] getNet]
set pad_input [[$block findInst u_pad_e_sym_clk] findITerm c2p]
set split [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sym_clk_split]
set inner_net [odb::dbNet_create $block sym_clk_inner]
# the floorplan marks the forwarded clock's net dont_touch against repair
$divider_net setDoNotTouch 0
foreach iterm [$divider_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq [$pad_input getInst]} {
    continue
  }
  $iterm disconnect
  $iterm connect $inner_net
}
[$split findITerm A] connect $divider_net
[$split findITerm X] connect $inner_net
$divider_net setDoNotTouch 1
$split setLocation [ord::microns_to_dbu [expr {$sym_divider_x_um - 10.0}]] [ord::microns_to_dbu $sym_divider_y_um]
$split setPlacementStatus PLACED

# Step 1b: the spare cells. Their supplies are joined here, since
# global_connect skips dont_touch cells, and the free flops hang on the
# clock, so that they are clocked registers like any other and the tree
# builder gives them a leaf.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] == 0} {
  error "cts: no spare cells in $::env(FLOW_INPUT)"
}
unset_dont_touch $spare_cells
global_connect
set_dont_touch [get_cells spare_* -filter "ref_name != sg13g2_dfrbpq_1"]
set core_clock_pad_net [[[$block findInst u_pad_w_core_clk] findITerm p2c] getNet]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_clock_pad_net
    incr spare_flops
  }
}
puts "cts: [llength $spare_cells] spare cells, $spare_flops free flops on core_clk"

# Step 2: clock gates over 400 registers split by place, so that no gated
# tree is deeper than the main tree can make up for
set gate_clones [clone_large_gates $block $gate_max_sinks]
puts "cts: $gate_clones clock gate clones"

# Step 3: the memory clock pins on a net of their own, driven by a root
# buffer at their centroid
set sram_pins [sram_clock_pins $block]
set core_clock_net [[lindex $sram_pins 0] getNet]
foreach iterm $sram_pins {
  $iterm disconnect
}
set sram_root [sram_tree_root $block $sram_pins $core_clock_net]
puts "cts: [llength $sram_pins] memory clock pins moved to sram_clk"

# Step 4: the trees. Leaves hold at most 8 sinks (the kit's fanout limit
# binds clock nets too). Repeaters every 300 um: at 100 um each buf_16 added
# 0.12 ns for a wire that needs none.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -repair_clock_nets

# Step 4b: each macro's clock pins and each spare flop on a buffer of its
# own, and repeaters on clock wires over 600 um: the tree's own leaves left
# 0.5 ns edges on both. Trunk segments (300 um) are left alone; at 250 um
# the repeaters added 1 ns of insertion delay.
set split_buffers [split_wide_clock_nets $block 8 sg13g2_buf_8]
puts "cts: $split_buffers buffers on clock nets with more than 8 loads"
set sram_buffers [sram_leaf_buffers $block]
set spare_buffers [spare_flop_clock_buffers $block]
puts "cts: $sram_buffers memory clock buffers, $spare_buffers spare flop clock buffers"
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire_um

# Step 5: propagated clocks
set ::clock_tree_built 1
read_sdc constraints/fde_chip.sdc
estimate_parasitics -placement
report_register_spread built
sram_report_advance $sram_pins

# Step 6: the gated subtrees and the memory tree moved to the main-tree nets
# that land them on the registers' mean arrival, or 0.75 ns ahead of it for
# the memories. Three passes, since each move loads its new net.
set first_net [[[$block findInst u_pad_w_core_clk] findITerm p2c] getNet]
foreach pass {1 2 3} {
  # only the last pass adds delay buffers, so that no chain is left behind
  # by a root that later moves
  set delay_step 0
  if {$pass == 3} {
    set delay_step $balance_delay_step_ns
  }
  balance_subtrees $first_net $sram_advance_ns $balance_wire_ns_per_mm \
    $balance_max_distance_mm $delay_step $balance_damping_ns
  estimate_parasitics -placement
  report_register_spread "pass $pass"
}
remove_idle_tree_buffers $first_net
set far_buffers [far_clock_pin_buffers $block $clock_far_pin_um]
puts "cts: $far_buffers buffers beside registers far from their clock driver"
estimate_parasitics -placement

# Step 6b: the symbol port's registers on leaf buffers of their own (port
# skew), then the fanout limit again, since the moves load their new nets
estimate_parasitics -placement
group_port_registers $first_net $sym_port_outputs $port_leaf_fanout $port_leaf_far_um 8 sg13g2_buf_8 $port_leaf_buffer_ns \
  $balance_wire_ns_per_mm $balance_max_distance_mm
set split_buffers [split_wide_clock_nets $block 8 sg13g2_buf_8]
puts "cts: $split_buffers more buffers on clock nets with more than 8 loads"
estimate_parasitics -placement
report_register_spread balanced
sram_report_advance $sram_pins

# Step 7: legal rows for the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Step 8: electrical repair. Constant test nets are freed so that
# repair_design buffers them, then the constraints are read again.
foreach port {scan_mode scan_en bist_mode} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
  unset_case_analysis [get_ports $port]
  unset_case_analysis [get_pins -of_objects $pad -filter "direction==output"]
}
repair_design
read_sdc constraints/fde_chip.sdc

# Step 9: setup and hold repair. scan_en is left free here, so that the
# shift paths along the chains get hold repair too; sign-off's modes hold
# it by case analysis.
set scan_en_pad [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects $scan_en_pad -filter "direction==output"]
# The timer mixes the two corners in the forwarded sym_clk's latency, so
# that the symbol port reads 2 ns worse here than at either corner alone;
# repair leaves the port out, and flow/timing_report.tcl judges it one
# corner a session, as sign-off does.
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
# A second round may split loads off a critical driver, which sizing cannot
# mend where the kit has one size of a gate (o21ai_1 driving seven loads).
# Rebuffering stays out: it strung 50 buffers along one net of the solver.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "unbuffer,sizeup,swap,split,clone"
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 20
read_sdc constraints/fde_chip.sdc

# Step 10: legal rows again
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $out/4_cts.odb
write_verilog $out/4_cts.v

# Step 11: summary
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
sram_report_advance $sram_pins
