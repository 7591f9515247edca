# One OpenSTA session of flow/views_check.sh. Environment: VIEWS_DIR,
# VIEWS_LIBS (the Liberty files that sign-off reads at the corner),
# VIEWS_CORNER, VIEWS_MODE, VIEWS_SPEF (1: read the corner's SPEF and timing
# model too). Prints sta_read: lines for the script, and sta_read: end last.
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set top fde_chip

# Step 1: the netlist on the Liberty that sign-off reads
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $views/fde_chip.v
link_design $top
puts "sta_read: netlist [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Step 2: the mode's constraints
read_sdc $views/fde_chip_$mode.sdc
puts "sta_read: sdc $mode [llength [all_clocks]] clocks"

# Step 3: the corner's SPEF. A driver without parasitics is allowed only
# where no wire can be: a chip port, whose net ends on its pad's pin; a
# pad's pin on that net; and an output that drives nothing (the spare gates'
# and the clock tree's dummy loads' outputs). Any other is a fault.
if {$::env(VIEWS_SPEF) == 1} {
  read_spef $views/fde_chip_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set in_list 0
  set counts [dict create port 0 pad 0 unloaded 0 loaded 0]
  set loaded_names {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set in_list 0
      continue
    }
    set name [string trim $line]
    if {!$in_list || $name eq ""} {
      continue
    }
    if {[llength [get_ports -quiet $name]] == 1} {
      dict incr counts port
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "views: unannotated driver $name is neither a port nor a pin"
    }
    if {[string match u_pad_* $name]} {
      dict incr counts pad
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] == 1} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
                      + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
    }
    if {$loads == 0} {
      dict incr counts unloaded
    } else {
      dict incr counts loaded
      lappend loaded_names $name
    }
  }
  if {![info exists total] || ![info exists partial]} {
    error "views: report_parasitic_annotation gave no counts"
  }
  puts "sta_read: unannotated drivers $total ([dict get $counts port] ports, [dict get $counts pad] pad pins, [dict get $counts unloaded] outputs without load, [dict get $counts loaded] with loads), partially $partial"
  if {[dict get $counts loaded] > 0 || $partial > 0} {
    puts "sta_read: unannotated drivers with loads: [lrange $loaded_names 0 19]"
  }

  # Step 4: the corner's timing model
  read_liberty $views/fde_chip_$corner.lib
  set model [get_lib_cells -quiet fde_chip_$corner/$top]
  puts "sta_read: model [llength $model] cell, [llength [get_lib_pins -quiet fde_chip_$corner/$top/*]] pins"
}

# Step 5: the worst slacks as read here, for the manifest
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "sta_read: end"
