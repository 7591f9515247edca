source flow/settings.tcl
set out $::env(FLOW_OUT)
set mode $::env(SIGNOFF_MODE)
set failures {}

foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/$::env(FLOW_INPUT)

# names in the constraints that match nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [flow_QUERY -quiet {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/fde_chip.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename flow_$query $query
}
foreach name $unmatched {
  puts "FAIL: $mode: constraint matches nothing: $name"
  lappend failures "unmatched"
}
puts "$mode: [llength $unmatched] constraint names that match nothing"

# unconstrained endpoints and other setup faults
set report $out/ci_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set setup_text [read $handle]
close $handle
# A forwarded clock's own port is the source of its generated clock and
# carries no data, so it is no unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set faults 0
set in_endpoints 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} {
    set in_endpoints 1
    continue
  }
  if {[regexp {^Warning: } $line]} {
    set in_endpoints 0
    incr faults
    continue
  }
  if {$in_endpoints && [regexp {^\s+(\S+)} $line -> endpoint]} {
    if {$endpoint ni $clock_ports} {
      incr faults
      if {$faults <= 10} {
        puts "FAIL: $mode: unconstrained endpoint $endpoint"
      }
    }
  }
}
if {$faults > 0} {
  puts "FAIL: $mode: check_setup reports $faults faults, in $report"
  puts [string range $setup_text 0 2000]
  lappend failures "setup"
} else {
  puts "$mode: check_setup clean"
}

# every supply pin on a supply net, and each core net a connected grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "FAIL: $mode: [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "supply pins"
}
puts "$mode: $floating supply pins on no net"
# cells of a global placement are not on their rows yet, so only the grid
# itself is checked there
set grid_args {}
if {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $out/ci_check_grid_$net.rpt} message]} {
    puts "FAIL: $mode: grid of $net: $message"
    lappend failures "grid $net"
  } else {
    puts "$mode: grid of $net connected"
  }
}

if {[llength $failures]} {
  puts "CI CHECK FAILED ($mode): $failures"
  exit 1
}
puts "CI CHECK PASSED ($mode)"
