# Global route of a repaired global-route database with the flow's settings,
# or with one change of the horizontal layers' capacity, to see how the
# overflow at the pin channels' mouths answers to capacity.
#   VARIANT=base    the flow's layer adjustments
#   VARIANT=global  Metal3 0.30 and Metal5 0.10 over the whole die
#   VARIANT=region  the flow's adjustments, and Metal3 0.15 and Metal5 0.0
#                   in 80 um bands over both columns' inner edges
# Usage: env FLOW_OUT=build/NAME FLOW_INPUT=5_1_grt_repaired.odb CLOCK_TREE_BUILT=1
#   VARIANT=... OUT_RPT=FILE openroad -exit runs/grt_capacity_probe.tcl
source flow/load_corners.tcl
source flow/grt_settings.tcl
set block [ord::get_db_block]
source flow/detour_drivers.tcl

# layer adjustments
set variant $::env(VARIANT)
set adjust $grt_adjustment
if {$variant == "global"} {
  set adjust {Metal2 0.45 Metal3 0.30 Metal4 0.15 Metal5 0.10}
}
foreach {layer adjustment} $adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$variant == "region"} {
  foreach {x0 x1} {2100 2180 1095 1175} {
    set_global_routing_region_adjustment [list $x0 347 $x1 2922] -layer Metal3 -adjustment 0.15
    set_global_routing_region_adjustment [list $x0 347 $x1 2922] -layer Metal5 -adjustment 0.0
  }
}

# global route as the flow's stage does it
block_perimeter $block {Metal1 Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $signal_layers
set report $::env(OUT_RPT)
file delete -force $report
global_route -congestion_iterations $grt_rounds -allow_congestion -congestion_report_file $report -verbose
if {![file exists $report]} {
  close [open $report w]
}
