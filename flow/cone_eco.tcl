# Logic cones put in place on the routed database (logic eco round,
# ECO_SCOPE=logic in flow/eco.tcl). Each cone of flow/cones/cones.tcl comes
# as a mapped JSON netlist from flow/cone_synth.tcl. Its input ports read
# the Q outputs of the registers that they are named after; its output
# ports drive those registers' D pins. The synthesized logic that then
# drives nothing is removed, back to the registers. The registers, their
# clocks and the scan chains stay as they are.
package require json

# Step 1: the netlist's registers by the name that synthesis gave them,
# without the cell-type suffix and the database's escapes
# ("u_msub.a_2\[3\]$_DFF_PN0_" -> "u_msub.a_2[3]")
proc cone_registers {block} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    # the database escapes the brackets of flattened names
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $plain -> base]} {
      dict set registers $base $inst
    }
  }
  return $registers
}

# the register behind one port bit, after the cone's renames
proc cone_register {registers prefix renames bit_name} {
  if {[dict exists $renames $bit_name]} {
    set bit_name [dict get $renames $bit_name]
  }
  set key "$prefix.$bit_name"
  if {![dict exists $registers $key]} {
    error "cone_eco: no register $key in the database"
  }
  return [dict get $registers $key]
}

proc cone_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "cone_eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Step 2: logic left without a load goes, driver by driver, back to the
# registers, pads and macros. Antenna diodes on such a net go with it.
# Returns the count of cells removed and the names of the nets that lost a
# load and stay, whose wires now end at no pin.
proc cone_remove_dead {block start_nets diode} {
  set removed 0
  set losing {}
  set work $start_nets
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[$block findNet [$net getName]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set diodes {}
    set live 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq $diode} {
        lappend diodes $inst
      } else {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      if {[llength [$driver getITerms]] > 0} {
        foreach iterm [$driver getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
            lappend work $other
            lappend losing [$other getName]
          }
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    foreach inst $diodes {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  set kept {}
  foreach name [lsort -unique $losing] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  return [list $removed $kept]
}

# Step 3: one cone in place. Returns the new instances and the names of
# the nets whose pins changed.
proc cone_replace {block registers name json_file prefix renames diode} {
  set handle [open $json_file]
  set netlist [json::json2dict [read $handle]]
  close $handle
  set modules [dict get $netlist modules]
  if {![dict exists $modules $name]} {
    error "cone_eco: $json_file holds no module $name"
  }
  set module [dict get $modules $name]
  set db [ord::get_db]

  # port bits: inputs to the registers' Q nets, outputs to their D pins
  set bit_nets [dict create]
  set outputs {}
  set touched {}
  dict for {port info} [dict get $module ports] {
    set offset 0
    if {[dict exists $info offset]} {
      set offset [dict get $info offset]
    }
    if {[dict exists $info upto] && [dict get $info upto]} {
      error "cone_eco: port $port of $name is declared upto"
    }
    set bits [dict get $info bits]
    set width [llength $bits]
    for {set index 0} {$index < $width} {incr index} {
      set bit [lindex $bits $index]
      if {$width == 1 && $offset == 0} {
        set bit_name $port
      } else {
        set bit_name "$port\[[expr {$offset + $index}]\]"
      }
      set register [cone_register $registers $prefix $renames $bit_name]
      switch [dict get $info direction] {
        input {
          set net [[cone_iterm $register Q] getNet]
          if {$net eq "NULL"} {
            error "cone_eco: the Q pin of [$register getName] drives no net"
          }
          if {[dict exists $bit_nets $bit] && [dict get $bit_nets $bit] ne $net} {
            error "cone_eco: bit $bit of $name reads two registers"
          }
          dict set bit_nets $bit $net
          lappend touched [$net getName]
        }
        output {
          lappend outputs [list $bit $register]
        }
        default {
          error "cone_eco: port $port of $name is [dict get $info direction]"
        }
      }
    }
  }

  # an output bit that is an input bit or a constant has no cell to drive
  # it; the cones are written so that none is
  foreach pair $outputs {
    set bit [lindex $pair 0]
    if {$bit in {0 1 x z} || [dict exists $bit_nets $bit]} {
      error "cone_eco: output bit $bit of $name has no driving cell"
    }
  }

  # cells and their nets
  set instances {}
  set count 0
  dict for {cell_name cell} [dict get $module cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
      error "cone_eco: no cell [dict get $cell type] in the libraries"
    }
    set inst [odb::dbInst_create $block $master "cone_${name}_$count"]
    incr count
    lappend instances $inst
    dict for {pin bits} [dict get $cell connections] {
      if {[llength $bits] != 1} {
        error "cone_eco: pin $pin of $cell_name has [llength $bits] bits"
      }
      set bit [lindex $bits 0]
      if {$bit in {0 1 x z}} {
        error "cone_eco: pin $pin of $cell_name is tied to $bit"
      }
      if {![dict exists $bit_nets $bit]} {
        set net [odb::dbNet_create $block "cone_${name}_n$bit"]
        dict set bit_nets $bit $net
      }
      set net [dict get $bit_nets $bit]
      [cone_iterm $inst $pin] connect $net
    }
  }

  # the registers' D pins move to the cone's outputs
  set old_nets {}
  foreach pair $outputs {
    lassign $pair bit register
    set d [cone_iterm $register D]
    set old [$d getNet]
    if {$old ne "NULL"} {
      lappend old_nets $old
      $d disconnect
    }
    $d connect [dict get $bit_nets $bit]
  }

  # nets of the cone that no cell drives would float
  dict for {bit net} $bit_nets {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      error "cone_eco: net [$net getName] of $name has no driver"
    }
  }

  set new_names {}
  dict for {bit net} $bit_nets {
    lappend new_names [$net getName]
  }
  lassign [cone_remove_dead $block $old_nets $diode] removed losing
  puts "cone_eco: $name: [llength $instances] cells in, $removed cells out, [llength $outputs] register inputs moved, [llength $losing] nets lost a load"
  return [list $instances [lsort -unique [concat $new_names $touched $losing]]]
}

# Step 4: first places for the new cells: each at the mean place of the
# cells that it connects to, the registers fixed, repeated until the
# cone settles; legalization then takes them to rows
proc cone_initial_places {instances rounds} {
  set new [dict create]
  foreach inst $instances {
    dict set new [$inst getName] 1
  }
  # start at the mean of the registers that the cones touch
  set sum_x 0.0
  set sum_y 0.0
  set anchors 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {![dict exists $new [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr anchors
        }
      }
    }
  }
  if {$anchors == 0} {
    error "cone_eco: the cones connect to no placed cell"
  }
  set start_x [expr {int($sum_x / $anchors)}]
  set start_y [expr {int($sum_y / $anchors)}]
  foreach inst $instances {
    $inst setLocation $start_x $start_y
    $inst setPlacementStatus PLACED
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $instances {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          lassign [$other_inst getLocation] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
        }
      }
      if {$n > 0} {
        $inst setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
      }
    }
  }
}
