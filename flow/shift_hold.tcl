# Hold repair in scan shift and capture. The func-mode repairs hold the scan
# inputs at 0, and in func mode the sample domain runs on smp_clk, so the
# paths from scan_in into the first flop of each chain, and the sample
# domain's paths on core_clk through the test clock mux, meet hold only
# here. This session reads the constraints with SIGNOFF_MODE=shift.
source flow/load_corners.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
if {$::env(SIGNOFF_MODE) ne "shift"} {
  error "shift_hold: SIGNOFF_MODE is $::env(SIGNOFF_MODE), not shift"
}

# Step 1: the tree's wires estimated as in the clock-tree stage
estimate_parasitics -placement
puts "shift_hold: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Step 2: hold repair at both corners with the clock-tree stage's margin.
# Shift runs at 25 MHz, so the added delay costs no shift setup.
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5

# Step 3: legal rows for the new buffers; every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "hold*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/4_1_shift_hold.odb
write_verilog $out/4_1_shift_hold.v
