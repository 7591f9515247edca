# Global route, antenna repair and decap: everything the detailed router
# needs, in the order the plan sets (Implementation): global route with no
# overflow, antenna repair, decap in every row gap of four sites or more.
source flow/load_corners.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The memories' LEF carries antenna gate and diffusion areas on every pin,
# so the checker and the repair below see the nets across their edge.

# Step 1: global route. Metal2 and Metal3 keep back most of their capacity
# for the detailed router; the crowded lower layers set the run time.
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $out/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Step 2: antenna repair on the global routes, with the margin that cleared
# the kit's deck on blocks of this size
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/5_1_grt_antennas.rpt

# Step 3: decap in every row gap of four sites or more; filler takes the
# rest after detailed routing, since decap placed then breaks Metal1 spacing
# filler_placement fails on a gap that its cells cannot fill exactly, so
# fill cells take part and are removed after it.
filler_placement [concat $decap_cells $fill_cells]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "grt: decap placed, $removed fill cells taken out again"
global_connect
check_placement -verbose

# Step 4: save with the routing guides
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
