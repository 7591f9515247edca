# The global-route stage's first route alone, to judge a floorplan at global
# route: flow/grt.tcl's Step 0 and Step 1 on the shift-hold database, then
# the overflow report and each net's guide length against its pins' span.
# Not a flow stage; it writes only under GRT_PROBE_OUT.
# Environment: FLOW_OUT (run folder, holds 4_1_shift_hold.odb),
# GRT_PROBE_OUT (folder for the report and the net list).
set ::env(FLOW_INPUT) 4_1_shift_hold.odb
set ::env(CLOCK_TREE_BUILT) 1
source flow/load_corners.tcl
source flow/grt_settings.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set probe_out $::env(GRT_PROBE_OUT)
file mkdir $probe_out

# Step 0: as flow/grt.tcl
source flow/detour_drivers.tcl
split_column_nets $block $detour_margin_um $band_buffer
move_detour_drivers $block $detour_margin_um
move_detour_drivers $block $detour_margin_um
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Step 1: the first global route, as flow/grt.tcl
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
block_perimeter $block {Metal1 Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
set report $probe_out/congestion.rpt
file delete -force $report
global_route -congestion_iterations $grt_rounds -allow_congestion \
  -congestion_report_file $report -verbose
if {![file exists $report]} {
  close [open $report w]
}

# Step 2: guide length of each signal net against the half perimeter of
# its pins. A guide box counts its long side less one gcell, so that the
# one-gcell boxes at vias add nothing.
set units [$block getDbUnitsPerMicron]
set gcell_um 7.2
set detoured 0
set long 0
set handle [open $probe_out/detours.txt w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} {
    continue
  }
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set side [expr {max([$box dx], [$box dy]) / double($units) - $gcell_um}]
    if {$side > 0} {
      set length [expr {$length + $side}]
    }
  }
  if {$length < 400.0} {
    continue
  }
  incr long
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
  if {$length > 800.0 && $length > 2.0 * max($span, 1.0)} {
    incr detoured
    puts $handle [format "%.0f %.0f %s" $length $span [$net getName]]
  }
}
close $handle
puts "grt_first_route: $long signal nets with over 400 um of guides, $detoured over 800 um and over twice their pins' span"
