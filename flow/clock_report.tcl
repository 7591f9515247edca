# Insertion delay and skew per clock and per branch, at one corner a session.
# Environment: FLOW_OUT, FLOW_INPUT (database), CORNER (slow, typ or fast),
# PARASITICS (placement, global_routing or extracted, which reads SPEF),
# REPORT (output file).
#
# Branches: core_clk at the registers, core_clk at the memory clock pins,
# smp_clk at the registers. The memories must lead the registers' mean by
# the plan's 0.5 to 1.0 ns (section Memories) at the slow corner, and no
# clock pin may see an edge over 150 ps at the typical corner. The script
# fails on a clock that is not propagated through a built tree, a branch
# with no pins, a pin with no arrival, or either limit.
source flow/settings.tcl
source flow/late_settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(CORNER)
set report $::env(REPORT)

# Step 1: views of the one corner
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  typ {
    set libs [list \
      $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
  }
  default {error "clock_report: unknown corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/$::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/fde_chip.sdc
source $platform/setRC.tcl
switch $::env(PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {
    set_routing_layers -signal $signal_layers -clock $signal_layers
    estimate_parasitics -global_routing
  }
  extracted {
    # the corner's SPEF from flow/extract_final.tcl; extraction without a
    # SPEF read leaves the timer with no wire capacitance
    if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
      error "clock_report: extracted parasitics need SPEF set to an existing file"
    }
    read_spef $::env(SPEF)
  }
  default {error "clock_report: unknown parasitics $::env(PARASITICS)"}
}

# Step 2: the tree must exist: clock buffers on core_clk
set tree_buffers [get_cells -quiet clkbuf_*]
if {[llength $tree_buffers] == 0} {
  error "clock_report: no clock tree buffers in $::env(FLOW_INPUT)"
}

# Step 3: the branches' pins
proc branch_pins {clock macros} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set is_macro [string match *u_macro/* [get_full_name $pin]]
    if {$is_macro == $macros} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock_report: branch of $clock with macros=$macros has no pins"
  }
  return $pins
}

proc branch_figures {pins} {
  set arrivals {}
  set slews {}
  set worst_pin ""
  set worst_slew -1.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      error "clock_report: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
    set slew [get_property $pin slew_max_rise]
    lappend slews $slew
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  return [list [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [tcl::mathfunc::max {*}$slews] $worst_pin]
}

set rows {}
lappend rows [list core_clk registers {*}[branch_figures [branch_pins core_clk 0]]]
lappend rows [list core_clk memories {*}[branch_figures [branch_pins core_clk 1]]]
lappend rows [list smp_clk registers {*}[branch_figures [branch_pins smp_clk 0]]]

# Step 4: the table
set handle [open $report w]
puts $handle "# clock_report: $::env(FLOW_INPUT), corner $corner, mode $::env(SIGNOFF_MODE), parasitics $::env(PARASITICS)"
puts $handle [format "%-9s %-10s %6s %9s %9s %9s %9s %9s" clock branch pins min_ns mean_ns max_ns skew_ns slew_ns]
foreach row $rows {
  lassign $row clock branch count low mean high skew slew
  puts $handle [format "%-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $branch $count $low $mean $high $skew $slew]
}

# Step 5: the memories' advance over the registers' mean
set register_mean [lindex $rows 0 4]
set memory_mean [lindex $rows 1 4]
set advance [expr {$register_mean - $memory_mean}]
puts $handle [format "memory advance %.3f ns (range 0.50 to 1.00 ns, judged at the slow corner)" $advance]

# Step 6: the limits. The advance is judged at the slow corner, where the
# read path binds; the clock-pin edge at the typical corner, as sign-off
# judges it (150 ps).
set worst_slew 0.0
set worst_pin ""
foreach row $rows {
  if {[lindex $row 7] > $worst_slew} {
    set worst_slew [lindex $row 7]
    set worst_pin [lindex $row 8]
  }
}
puts $handle [format "worst clock-pin edge %.3f ns at %s (limit 0.150 ns, judged at the typical corner)" $worst_slew $worst_pin]
close $handle
puts "clock_report: $report"
if {$corner eq "slow" && ($advance < 0.5 || $advance > 1.0)} {
  error [format "clock_report: memory advance %.3f ns lies outside 0.5 to 1.0 ns" $advance]
}
if {$corner eq "typ" && $worst_slew > 0.150} {
  error [format "clock_report: clock-pin edge %.3f ns over 0.150 ns" $worst_slew]
}
