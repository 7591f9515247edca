# Buffers that drive nets across a memory strip: procedures of the
# global-route stage.
#
# Metal2 and Metal4 cannot cross a strip, so a net between two pin channels
# of one column must leave the column through a channel, run up or down the
# centre column and come back. A net whose pins all lie within the column
# has no centre column inside its bounding box, where the global router
# looks for such a detour, and it stayed in overflow over the strip for 50
# rounds. Its driver, where it is a buffer or an inverter that the repair
# placed in a channel, moves to the column's inner edge at the same height,
# so that the detour lies inside the box.

proc column_of_box {columns x} {
  foreach column $columns {
    lassign $column name x_low x_high
    if {$x >= $x_low && $x <= $x_high} {
      return $column
    }
  }
  return ""
}

# The memory columns (name, x range, inner edge) and strips (x and y
# ranges), in database units.
proc memory_geometry {block} {
  set strips {}
  set west_high 0
  set east_low 1e18
  set west_low 1e18
  set east_high 0
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend strips [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {[$box xMax] < $middle} {
      set west_low [expr {min($west_low, [$box xMin])}]
      set west_high [expr {max($west_high, [$box xMax])}]
    } else {
      set east_low [expr {min($east_low, [$box xMin])}]
      set east_high [expr {max($east_high, [$box xMax])}]
    }
  }
  set columns [list \
    [list west $west_low $west_high $west_high] \
    [list east $east_low $east_high $east_low]]
  return [list $columns $strips]
}

proc move_detour_drivers {block margin_um} {
  lassign [memory_geometry $block] columns strips
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($margin_um * $dbu)}]
  set moved 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set driver ""
    set x_low 1e18
    set x_high -1e18
    set y_low 1e18
    set y_high -1e18
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
      incr count
    }
    if {$driver eq "" || $count < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    # all pins within one column
    set column [column_of_box $columns $x_low]
    if {$column eq "" || $column ne [column_of_box $columns $x_high]} {
      continue
    }
    # a strip lies across the net's height, under its pins' x range
    set crosses 0
    foreach strip $strips {
      lassign $strip sx_low sx_high sy_low sy_high
      if {$sy_low > $y_low && $sy_high < $y_high && $sx_high > $x_low && $sx_low < $x_high} {
        set crosses 1
        break
      }
    }
    if {!$crosses} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [$inst isFixed] || [$inst getName] eq ""} {
      incr skipped
      continue
    }
    lassign $column name column_low column_high inner
    if {$name eq "west"} {
      set x [expr {$inner + $margin}]
    } else {
      set x [expr {$inner - $margin - [[$inst getMaster] getWidth]}]
    }
    set location [$inst getLocation]
    $inst setLocation $x [lindex $location 1]
    incr moved
  }
  puts "detour: moved $moved drivers to the columns' inner edges; $skipped nets across a strip have another driver"
  return $moved
}

# The band of a column that a point lies in: the number of the column's
# strips below it. Bands are the pin channels and the gaps between strips.
proc band_of {strips column y} {
  lassign $column name x_low x_high
  set band 0
  foreach strip $strips {
    lassign $strip sx_low sx_high sy_low sy_high
    if {$sx_low >= $x_low && $sx_high <= $x_high && $sy_high <= $y} {
      incr band
    }
  }
  return $band
}

# A net whose loads lie in two or more bands of one column gets a Steiner
# trunk straight across the strips between them, where no vertical track
# is free (the memory slices' BIST buses, run 12). Each band's loads get a
# buffer of their own at the column's inner edge, level with them, so that
# the trunk runs along the centre column.
proc split_column_nets {block margin_um buffer_cell} {
  lassign [memory_geometry $block] columns strips
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($margin_um * $dbu)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL} || [llength [$net getBTerms]] > 0} {
      continue
    }
    # clock nets keep the tree's structure and balance
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [$master isPad]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [column_of_box $columns $x]
      if {$column eq ""} {
        continue
      }
      dict lappend groups [list [lindex $column 0] [band_of $strips $column $y]] $iterm
    }
    foreach name {west east} {
      set bands [dict keys [dict filter $groups script {key value} {expr {[lindex $key 0] eq $name}}]]
      if {[llength $bands] >= 2} {
        lappend nets [list $net $name $bands $groups]
      }
    }
  }
  set inserted 0
  foreach entry $nets {
    lassign $entry net name bands groups
    set column [lsearch -inline -index 0 $columns $name]
    set inner [lindex $column 3]
    foreach band $bands {
      set pins {}
      set y_sum 0
      foreach iterm [dict get $groups $band] {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set box [$iterm getBBox]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set y [expr {$y_sum / [llength $pins] / double($dbu)}]
      if {$name eq "west"} {
        set x [expr {($inner + $margin) / double($dbu)}]
      } else {
        set x [expr {($inner - $margin) / double($dbu) - 5.0}]
      }
      # the resizer's own names crash here, so each buffer is named
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -load_pins $pins -location [list $x $y] \
        -buffer_name "band_split_$inserted" -net_name "band_split_net_$inserted"
      incr inserted
    }
  }
  puts "split: [llength $nets] nets over two or more bands of a column, $inserted buffers at the inner edges"
  return $inserted
}

# Outside the pad ring, under the bond pads and the seal ring, no cell
# blocks a routing layer. Around a congested centre the global router
# carried nets out through the pad cells and along that margin, 2 mm round
# (run 13). Routing obstructions close it on every signal layer.
proc block_perimeter {block layers} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set west [$die xMax]
  set east [$die xMin]
  set south [$die yMax]
  set north [$die yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} {
      set west [expr {min($west, [$box xMin])}]
    } elseif {[$box xMin] >= [$core xMax]} {
      set east [expr {max($east, [$box xMax])}]
    } elseif {[$box yMax] <= [$core yMin]} {
      set south [expr {min($south, [$box yMin])}]
    } elseif {[$box yMin] >= [$core yMax]} {
      set north [expr {max($north, [$box yMax])}]
    }
  }
  set boxes [list \
    [list [$die xMin] [$die yMin] $west [$die yMax]] \
    [list $east [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $south] \
    [list [$die xMin] $north [$die xMax] [$die yMax]]]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    foreach box $boxes {
      odb::dbObstruction_create $block $layer {*}$box
      incr count
    }
  }
  puts "grt: $count routing obstructions outside the pad ring"
}
