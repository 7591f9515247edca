# The logic eco round's cones placed and repaired on a drv_setup database,
# judged on placement estimates at the slow corner with the kit's Liberty
# (the flow's). No extracted parasitics are read, so the cones and the rest
# are timed alike. Nothing is written.
# Environment: FLOW_OUT, FLOW_INPUT, CONE_DIR (mapped cones of
# flow/cone_synth.tcl), PROBE_BASE (1: the database as it is), PROBE_GPL
# (1: the cones placed by global placement with every other cell held,
# 0: at the mean place of their neighbours only), PROBE_DENSITY.
source flow/load_corners.tcl
source flow/eco_settings.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
# the symbol port is judged one corner a session by sign-off's generated
# clock, as in the flow's repair steps; called at the top level, since the
# timer's Tcl reads the caller's frame
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
source flow/cones/cones.tcl
source flow/cone_eco.tcl

proc lock_others {block keep} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc legalize_only {block keep} {
  set held [lock_others $block $keep]
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc figures {label} {
  estimate_parasitics -placement
  puts "cone_probe: $label"
  report_worst_slack -max
  report_tns
}

# Step 1: the database as it is
if {$::env(PROBE_BASE)} {
  figures "database as it is"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -path_group core_clk
  exit
}

# Step 2: the cones in place, decap out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    odb::dbInst_destroy $inst
  }
}
set registers [cone_registers $block]
set cone_instances {}
foreach cone $cone_list {
  lassign $cone name source prefix renames
  lassign [cone_replace $block $registers $name $::env(CONE_DIR)/$name.json $prefix $renames \
    $antenna_diode] instances nets
  lappend cone_instances {*}$instances
}
cone_initial_places $cone_instances 20
set cone_names [dict create]
foreach inst $cone_instances {
  dict set cone_names [$inst getName] 1
}

# Step 3: placement of the cones
if {$::env(PROBE_GPL)} {
  set held [lock_others $block $cone_names]
  global_placement -skip_initial_place -density $::env(PROBE_DENSITY) -skip_io
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_only $block $cone_names
figures "cones placed and legal"

# Step 4: repair, legalization, and two more rounds of both
for {set round 0} {$round <= 2} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 \
    -sequence "sizeup,swap,buffer,split,clone"
  figures "round $round repaired, before legalization"
  set keep [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set keep $name 1
    }
  }
  legalize_only $block $keep
  figures "round $round legal, [dict size $keep] cells legalized"
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -path_group core_clk
report_checks -path_delay max -group_path_count 1 -path_group core_clk -fields {slew cap fanout} -digits 3
