# Static IR drop in memory BIST: power of the bench's bist run over its BIST
# window, at the typical corner, and the drop of VDD and VSS fed at their
# supply pads.
#
# Inputs (environment):
#   FLOW_OUT, FLOW_INPUT  the flow's folder and database, as the stages take them
#   IR_VCD                VCD of the window (flow/ir_bist_sim.sh)
#   IR_VCD_SCOPE          the chip's scope in the VCD
#   IR_OUT                folder for the report and the solver's files, with
#                         each net's segment currents in NET.em.csv and its
#                         shapes and vias in NET.geometry.csv
#   IR_LIMIT_PCT          largest drop allowed, in % of the supply
#   SIGNOFF_MODE          constraints' mode: bist, or func for a comparison
# Ends nonzero, with a line that starts with IR_BIST FAIL, when a step cannot
# run, the activity covers too few pins, or the drop exceeds the limit.

source flow/settings.tcl
source flow/supply_geometry.tcl

proc fail {message} {
  puts "IR_BIST FAIL: $message"
  exit 1
}

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

set out [env_or_fail FLOW_OUT]
set db_file $out/[env_or_fail FLOW_INPUT]
set vcd [env_or_fail IR_VCD]
set vcd_scope [env_or_fail IR_VCD_SCOPE]
set ir_out [env_or_fail IR_OUT]
set limit_pct [env_or_fail IR_LIMIT_PCT]
set mode [env_or_fail SIGNOFF_MODE]
file mkdir $ir_out

# Supply of the typical corner, the corner of sign-off's power check.
set supply_v 1.2
# The requirement judges the drop at 1.25 times the power; a static drop
# scales linearly with the current.
set power_margin 1.25
# Least share of the cells' pins that the VCD must annotate.
set min_annotated_pct 95.0

foreach file [list $db_file $vcd] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Step 1: views at the typical corner, typ 1.2 V 25 C.
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $db_file
read_sdc constraints/fde_chip.sdc
set block [ord::get_db_block]

# Step 2: parasitics. A routed database is extracted as the flow extracts
# it; a placed one takes the platform's wire estimates. Only the platform's
# set_wire_rc lines are read: its set_layer_rc values would also replace the
# kit's layer resistances in the grid solver.
proc has_signal_wires {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[has_signal_wires $block]} {
  source flow/extract.tcl
  extract_and_read $ir_out ir typ
  set parasitics "extracted"
} else {
  set rc_file [open $platform/setRC.tcl r]
  foreach line [split [read $rc_file] "\n"] {
    if {[string match "set_wire_rc *" $line]} {
      eval $line
    }
  }
  close $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Step 3: activity of the window. Pins that the VCD does not reach would
# take the default activity, so too few annotated pins fail the run.
set vcd_log $ir_out/read_vcd.log
sta::redirect_file_begin $vcd_log
read_vcd -scope $vcd_scope $vcd
sta::redirect_file_end
set vcd_text [read [open $vcd_log r]]
puts -nonewline $vcd_text
if {![regexp {Annotated (\d+) pin activities} $vcd_text -> annotated_pins]} {
  fail "read_vcd reported no annotation"
}

# The share of leaf pins that the VCD annotates. report_activity_annotation
# counts top ports among the annotated pins but not among all pins, so the
# pins are counted here.
set vcd_pins 0
set all_pins 0
foreach pin [get_pins -hierarchical *] {
  incr all_pins
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr vcd_pins
  }
}
if {$all_pins == 0} {
  fail "the design has no pins"
}
set annotated_pct [expr {100.0 * $vcd_pins / $all_pins}]
puts [format "Pins annotated from the VCD: %d of %d (%.1f%%)" $vcd_pins $all_pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "the VCD annotates %.1f%% of the pins, below %.1f%%" $annotated_pct $min_annotated_pct]
}

# Step 4: power, by group and for the srams apart.
report_power
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total_mw [expr {[lindex $design 3] * 1e3}]
set macro_mw [expr {[lindex $design 19] * 1e3}]
set pad_mw [expr {[lindex $design 23] * 1e3}]
if {!($total_mw > 0.0)} {
  fail "total power is $total_mw mW"
}

set sram_insts [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $sram_insts] == 0} {
  fail "no instance of $sram_master"
}
# The srams' power follows their clock and enable pins, in both ports. The
# enables must carry the simulation's activity, not a propagated default.
# The timer gives the clock pins of the ungated memory tree the SDC clock's
# activity (origin clock), which the simulation's clock equals: read_vcd
# warns when the periods differ.
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_enable_pins {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
foreach inst $sram_insts {
  foreach pin_name [concat $sram_clock_pins $sram_enable_pins] {
    set pin [get_pins [get_full_name $inst]/$pin_name]
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    if {$origin eq "vcd"} {
      continue
    }
    if {$origin eq "clock" && $pin_name in $sram_clock_pins} {
      continue
    }
    fail "[get_full_name $inst]/$pin_name has no activity from the simulation ($activity)"
  }
}
report_power -instances $sram_insts
set sram_mw 0.0
set sram_internal_mw 0.0
foreach inst $sram_insts {
  set inst_power [sta::instance_power $inst $scene]
  set sram_internal_mw [expr {$sram_internal_mw + [lindex $inst_power 0] * 1e3}]
  set sram_mw [expr {$sram_mw + [lindex $inst_power 3] * 1e3}]
}
# The srams' Liberty internal power carries their read and write energy; a
# macro group of leakage only means their pins saw no activity.
if {!($sram_internal_mw > 0.0)} {
  fail "the srams have no internal power: their clock and enable pins carry no activity"
}

# Step 5: the grid's resistances are the kit's, as sign-off takes them: the
# database carries the platform's set_layer_rc values instead (Metal1
# 1.37 ohm/sq and 2 ohm vias against the kit's 0.135 ohm/sq and 20 ohm).
# The power above is computed first, so these values reach the grid only.
proc kit_resistances {lef_file} {
  set resistances {}
  set layer ""
  set file [open $lef_file r]
  while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
      set layer ""
    } elseif {$layer ne "" && ![dict exists $resistances $layer]
              && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> per_square value]} {
      dict set resistances $layer $value
    }
  }
  close $file
  return $resistances
}

set tech [ord::get_db_tech]
set tech_dbu [$tech getDbUnitsPerMicron]
puts [format "%-10s %10s %s" "Layer" "Kit ohm" "(per square or per cut)"]
dict for {layer_name ohms} [kit_resistances $tech_lef] {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    continue
  }
  # set_layer_rc takes kohm per um for wires and kohm per cut for vias
  if {[$layer getType] eq "ROUTING"} {
    set width_um [expr {[$layer getWidth] / double($tech_dbu)}]
    set_layer_rc -layer $layer_name -resistance [expr {$ohms / $width_um / 1000.0}]
  } elseif {[$layer getType] eq "CUT"} {
    set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}]
  } else {
    continue
  }
  puts [format "%-10s %10.4f" $layer_name $ohms]
}

# Step 6: sources. A net is fed at its block pins that lie on the bond pads
# of its supply pads, on the pads' top layer. Each must lie on a bond pad of
# the plan's supply pads, one per pad.
set bondpad_master bondpad_70x70

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
                && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc write_pad_sources {block net_name pad_master bondpad_master volts file_name} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bondpads {}
  set supply_pads 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $bondpad_master} {
      lappend bondpads [$inst getBBox]
    } elseif {$master_name eq $pad_master} {
      incr supply_pads
    }
  }
  set net [$block findNet $net_name]
  set file [open $file_name w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach bondpad $bondpads {
          if {![inside $box $bondpad]} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set size [expr {min([$box getDX], [$box getDY]) / $dbu}]
          puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $file
  if {$count == 0 || $count != $supply_pads} {
    fail "$net_name has $count block pins on bond pads and $supply_pads $pad_master pads"
  }
  return $count
}

set supplies [list \
  VDD sg13g2_IOPadVdd $supply_v \
  VSS sg13g2_IOPadVss 0.0]

# Pads' own current is left out, as sign-off leaves it out: the grid solver
# adds a given instance power to the timer's, so the negative of each pad's
# power cancels its current.
set pads_left_out_mw 0.0
foreach db_inst [$block getInsts] {
  if {![[$db_inst getMaster] isPad]} {
    continue
  }
  set inst [get_cells [$db_inst getName]]
  set pad_power [lindex [sta::instance_power $inst $scene] 3]
  set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {-$pad_power}]
  set pads_left_out_mw [expr {$pads_left_out_mw + $pad_power * 1e3}]
}
set grid_mw [expr {$total_mw - $pads_left_out_mw}]

# Step 7: the static drop of each supply net.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
# the solver prints the resistances it uses, so the log shows the kit's
set_debug_level PSM resistance 1
set drops {}
foreach {net_name pad_master volts} $supplies {
  set vsrc $ir_out/$net_name.vsrc
  set pads [write_pad_sources $block $net_name $pad_master $bondpad_master $volts $vsrc]
  set voltage_file $ir_out/$net_name.voltage.csv
  file delete $voltage_file
  set em_file $ir_out/$net_name.em.csv
  file delete $em_file
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file \
    -error_file $ir_out/$net_name.error.txt -enable_em -em_outfile $em_file
  if {![file exists $voltage_file]} {
    fail "analyze_power_grid wrote no voltages for $net_name"
  }
  if {![file exists $em_file]} {
    fail "analyze_power_grid wrote no segment currents for $net_name"
  }
  # the EM file has neither widths nor cut counts: the shapes carry them
  set geometry_file $ir_out/$net_name.geometry.csv
  if {[catch {write_supply_geometry $block $net_name $geometry_file} shapes]} {
    fail "the geometry of $net_name cannot be written: $shapes"
  }
  puts "$net_name: $shapes shapes and vias in $geometry_file"
  # worst drop over the net's nodes: the lowest VDD or the highest VSS
  set worst_v ""
  set csv [open $voltage_file r]
  gets $csv header
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ","] end]
    if {$worst_v eq ""} {
      set worst_v $voltage
    } elseif {$volts > 0.0 && $voltage < $worst_v} {
      set worst_v $voltage
    } elseif {$volts == 0.0 && $voltage > $worst_v} {
      set worst_v $voltage
    }
  }
  close $csv
  if {$worst_v eq ""} {
    fail "no node voltages for $net_name"
  }
  set drop_mv [expr {abs($volts - $worst_v) * 1e3}]
  dict set drops $net_name [list $pads $drop_mv]
}

# Step 8: the report.
set report_file $ir_out/ir_bist.rpt
set report [open $report_file w]
puts $report "Static IR drop, mode $mode, typical corner 1.2 V 25 C"
puts $report "Database: $db_file"
puts $report "Activity: $vcd, scope $vcd_scope"
puts $report "Parasitics: $parasitics"
puts $report [format "Pins annotated from the VCD: %d of %d (%.1f%%)" \
  $vcd_pins $all_pins $annotated_pct]
puts $report ""
puts $report [format "%-34s %10s" "Power" "mW"]
puts $report [format "%-34s %10.2f" "total" $total_mw]
puts $report [format "%-34s %10.2f" "macro group" $macro_mw]
puts $report [format "%-34s %10.2f" "srams ([llength $sram_insts])" $sram_mw]
puts $report [format "%-34s %10.2f" "srams, internal" $sram_internal_mw]
puts $report [format "%-34s %10.2f" "pad group" $pad_mw]
puts $report [format "%-34s %10.2f" "pads, left out of the grid" $pads_left_out_mw]
puts $report [format "%-34s %10.2f" "on the grid (total less pads)" $grid_mw]
puts $report ""
puts $report [format "%-6s %5s %10s %8s %16s" "Net" "Pads" "Drop mV" "Drop %" "At 1.25x, %"]
set worst_pct 0.0
dict for {net_name figures} $drops {
  lassign $figures pads drop_mv
  set drop_pct [expr {$drop_mv / ($supply_v * 1e3) * 100.0}]
  set margin_pct [expr {$drop_pct * $power_margin}]
  puts $report [format "%-6s %5d %10.2f %8.3f %16.3f" $net_name $pads $drop_mv $drop_pct $margin_pct]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
}
puts $report ""
puts $report [format "Limit: %.3f%% of the supply at the run's power" $limit_pct]
close $report
puts [read [open $report_file r]]

if {$worst_pct > $limit_pct} {
  fail [format "worst drop %.3f%% exceeds the limit of %.3f%%" $worst_pct $limit_pct]
}
puts [format "IR_BIST PASS: worst drop %.3f%%, limit %.3f%%" $worst_pct $limit_pct]
