# The memories' early clock branch: procedures of the clock-tree stage.

# The memory clock pins: A_CLK and A_BIST_CLK of each macro.
proc sram_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "sram_clock_pins: [$inst getName]/$name is not connected"
      }
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 24} {
    error "sram_clock_pins: found [llength $pins] memory clock pins, expected 24"
  }
  return $pins
}

proc iterm_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    error "iterm_sta_pin: no timing pin $name"
  }
  return $pin
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A root buffer at the pins' centroid drives the net sram_clk, which holds
# every memory clock pin; until a tap is chosen its input hangs on the
# clock's first net.
proc sram_tree_root {block pins first_net} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set root [odb::dbInst_create $block $master sram_clk_root]
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  [$root findITerm A] connect $first_net
  foreach iterm $pins {
    $iterm connect $net
  }
  global_connect
  return $root
}

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "pin_arrival: [get_full_name $pin] has no arrival"
  }
  return $value
}

# Mean clock arrival at the core_clk registers, memories left out.
proc register_clock_arrivals {} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match *u_macro/* [get_full_name $pin]]} {
      continue
    }
    lappend values [pin_arrival $pin]
  }
  if {[llength $values] == 0} {
    error "register_clock_arrivals: no register clock pins on core_clk"
  }
  return $values
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc sram_arrivals {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [pin_arrival [iterm_sta_pin $iterm]]
  }
  return $values
}

# The advance as built: memory pins against the registers' mean arrival.
proc sram_report_advance {pins} {
  set registers [register_clock_arrivals]
  set memories [sram_arrivals $pins]
  set register_mean [mean $registers]
  set memory_mean [mean $memories]
  puts [format "sram tree: registers %.3f to %.3f ns, mean %.3f; memories %.3f to %.3f ns, mean %.3f; advance %.3f ns" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean \
    [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] $memory_mean \
    [expr {$register_mean - $memory_mean}]]
}

# One buffer beside each macro's two clock pins. The tree builder's leaves
# for the memory net span two pin channels, and the pins saw 0.5 ns edges at
# the typical corner against sign-off's 150 ps.
proc sram_leaf_buffers {block} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm A_CLK]
    set bist_clock [$inst findITerm A_BIST_CLK]
    set net [$clock getNet]
    set name "[$inst getName]_clkbuf"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm [list $clock $bist_clock] {
      $iterm disconnect
      $iterm connect $leaf
    }
    # beside the pins, outside the macro's 10 um halo, on the side they face
    set pin_box [$clock getBBox]
    set macro_box [$inst getBBox]
    set x [$pin_box xMin]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - 16 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 12 * $dbu}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# A buffer beside each free spare flop. The flops sit alone on a 160 um
# grid, so the tree builder reaches each with a long wire from a branch
# point, and their clock pins saw 0.55 ns edges at the typical corner.
proc spare_flop_clock_buffers {block} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set name "[$inst getName]_clkbuf"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $clock disconnect
    $clock connect $leaf
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# A buffer beside each register whose clock pin lies farther than max_um
# from the driver of its clock net. The tree builder reaches an odd register
# straight from a branch point, and such pins saw edges of 0.16 to 0.19 ns at
# the typical corner.
proc far_clock_pin_buffers {block max_um} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_box [$driver getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(s?dfrbp|dllr)} $master_name]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {(abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])) / double($dbu)}]
      if {$distance > $max_um} {
        lappend jobs [list $iterm $net]
      }
    }
  }
  foreach job $jobs {
    lassign $job iterm net
    set inst [$iterm getInst]
    set name "[$inst getName]_clkbuf"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
