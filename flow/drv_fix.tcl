# Targeted repair of slew and capacitance misses on extracted parasitics,
# and removal of rebuffer chains that buffer no distance (drv_rebuffer_chains
# at the end of this file).
#
# repair_design on a routed database estimates each net it examines on a
# Steiner tree. Nets that detour round the SRAM columns route at about twice
# their half-perimeter (a sg13g2_buf_1 on 1.5 mm of wire for 0.8 mm of
# half-perimeter in run 17), so it judged them within the limits, and run
# 17's round left 86 slew and 113 capacitance misses at the slow corner.
# Here the misses are read from the timer on the extracted wires, and each
# net is mended at its driver:
#   1. a standard-cell driver with a stronger cell of the same function is
#      resized, by the ratio of the miss to the limit;
#   2. a net still over a limit after that (a macro's or a pad's output, a
#      cell without a stronger size, a net too long for the strongest) gets
#      a buffer at its driver, which then sees only the buffer's input.
# The figures after the route, on new extraction, judge the result.

# Misses of the max slew and max capacitance checks, at any loaded corner,
# as a dict of pin name and {kind limit value}. The timer's report is the
# source: a line of the report that is not understood stops the round.
proc drv_violations {} {
  set text ""
  tee -variable text {report_check_types -max_slew -max_capacitance -violators}
  set found [dict create]
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^max slew} $line]} {
      set kind slew
      continue
    }
    if {[regexp {^max capacitance} $line]} {
      set kind capacitance
      continue
    }
    if {[regexp {^(Pin|Corner:|-+$)} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "drv_violations: a miss before any section: $line"
      }
      # the worst of the corners is kept
      set ratio [expr {$value / $limit}]
      if {[dict exists $found $pin]} {
        lassign [dict get $found $pin] old_kind old_limit old_value
        if {$ratio <= $old_value / $old_limit} {
          continue
        }
      }
      dict set found $pin [list $kind $limit $value]
      continue
    }
    error "drv_violations: line not understood: $line"
  }
  return $found
}

# The database's instance for a timer pin name: the database keeps the
# escapes of bus brackets in names, the timer's report prints none.
proc drv_find_iterm {block pin_name} {
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set term_name [string range $pin_name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set escaped [string map {[ \\[ ] \\]} $inst_name]
    set inst [$block findInst $escaped]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term_name]
}

# The driving instance pin of a database net, or NULL for a port.
proc drv_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The size suffix of a kit cell and its stronger siblings that the library
# holds and the flow may use, weakest first.
proc drv_stronger_masters {db master_name dont_use} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> stem size]} {
    return {}
  }
  set stronger {}
  foreach candidate {2 4 8 16} {
    if {$candidate <= $size} {
      continue
    }
    set name ${stem}_$candidate
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      lappend stronger [list $candidate $master]
    }
  }
  return $stronger
}

# Nets whose driver the round mends, keyed by net name, with the worst
# ratio of value to limit over the net's pins. Clock nets, the pads'
# board-facing pins and dont_touch nets are left out.
proc drv_nets {block violations} {
  set nets [dict create]
  dict for {pin entry} $violations {
    lassign $entry kind limit value
    if {[regexp {/pad$} $pin]} {
      continue
    }
    set iterm [drv_find_iterm $block $pin]
    if {$iterm eq "NULL"} {
      error "drv_nets: pin $pin is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set ratio [expr {$value / $limit}]
    set name [$net getName]
    if {![dict exists $nets $name] || $ratio > [dict get $nets $name]} {
      dict set nets $name $ratio
    }
  }
  return $nets
}

# Pass 1: stronger drivers. The new size is the smallest that covers the
# ratio with a quarter to spare, or the strongest there is.
proc drv_resize {db block nets dont_use skip_masters} {
  set resized 0
  dict for {name ratio} $nets {
    set net [$block findNet $name]
    set driver [drv_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name in $skip_masters || [$inst isDoNotTouch]} {
      continue
    }
    set stronger [drv_stronger_masters $db $master_name $dont_use]
    if {[llength $stronger] == 0} {
      continue
    }
    regexp {_([0-9]+)$} $master_name -> size
    set wanted [expr {$size * $ratio * 1.25}]
    set choice [lindex $stronger end 1]
    foreach pair $stronger {
      lassign $pair candidate master
      if {$candidate >= $wanted} {
        set choice $master
        break
      }
    }
    $inst swapMaster $choice
    incr resized
    puts "drv: [$inst getName] $master_name -> [$choice getName] (ratio [format %.2f $ratio])"
  }
  return $resized
}

# Pass 2: a buffer at the driver of each net still over a limit. The buffer
# stands at the driver pin's place; legalization moves it to the nearest
# free site.
proc drv_buffer {block nets buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {name ratio} $nets {
    set net [$block findNet $name]
    set driver [drv_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      error "drv_buffer: driver of $name has no place"
    }
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "drv_buffer: net $name is not in the timer"
    }
    # without names the command crashed (makeNewInstName); it appends a
    # number to the names given
    insert_buffer -net $name -buffer_cell $buffer_cell -buffer_name drv_buf -net_name drv_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
    puts "drv: buffer on $name at its driver [[$driver getInst] getName] (ratio [format %.2f $ratio])"
  }
  return $inserted
}

# Nets that break an antenna rule on the routed wires, from the checker's
# report: their wires go too, so that the router lays them out afresh
# beside the diodes that the round's antenna repair adds.
proc drv_antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set current ""
  set input [open $report r]
  while {[gets $input line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set current $name
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$current eq ""} {
        error "drv_antenna_nets: a violation before any net in $report"
      }
      if {[lsearch -exact $nets $current] < 0} {
        lappend nets $current
      }
    }
  }
  close $input
  return $nets
}

# Chains of setup-repair buffers (rebuffer*) in which each buffer drives
# only the next one. The global-route stage's repair_timing strings them
# on side paths: in run 17 the worst setup path at sign-off, -0.342 ns,
# ran through 27 of them that zigzag over 2.3 mm of steps inside a box
# 150 um wide, 3.6 ns of delay between two points 32 um apart. A chain
# whose ends lie closer than a quarter of its steps buffers no distance,
# and it is removed whole. Returns the driver pins ahead of the removed
# chains as {instance terminal} pairs, so that their nets, which now
# reach the chains' loads, are routed again.
proc drv_rebuffer_chains {block min_length} {
  set dbu [$block getDbUnitsPerMicron]
  set next [dict create]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] ||
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [drv_output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] &&
        [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next [$inst getName] $load
      dict set chained [$load getName] 1
    }
  }
  set chains {}
  dict for {name load} $next {
    if {[dict exists $chained $name]} {
      continue
    }
    set chain [list [$block findInst $name]]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    if {[llength $chain] < $min_length} {
      continue
    }
    set steps 0.0
    for {set k 1} {$k < [llength $chain]} {incr k} {
      lassign [[lindex $chain [expr {$k - 1}]] getLocation] x0 y0
      lassign [[lindex $chain $k] getLocation] x1 y1
      set steps [expr {$steps + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    lassign [[lindex $chain 0] getLocation] x0 y0
    lassign [[lindex $chain end] getLocation] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$span >= 0.25 * $steps} {
      puts "drv: chain from [[lindex $chain 0] getName] kept: [llength $chain] buffers, span [format %.0f $span] um, steps [format %.0f $steps] um"
      continue
    }
    lappend chains $chain
    puts "drv: chain from [[lindex $chain 0] getName] removed: [llength $chain] buffers, span [format %.0f $span] um, steps [format %.0f $steps] um"
  }
  # the drivers ahead of the chains, noted before the removal
  set drivers {}
  set names {}
  foreach chain $chains {
    set input_net [[drv_input_iterm [lindex $chain 0]] getNet]
    set driver [drv_driver $input_net]
    if {$driver eq "NULL"} {
      error "drv_rebuffer_chains: the chain from [[lindex $chain 0] getName] has no driving cell"
    }
    lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    foreach inst $chain {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    return {}
  }
  # remove_buffers with an empty or unmatched list strips every buffer,
  # the clock tree too: each name must match one cell
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "drv_rebuffer_chains: [llength $names] names matched [llength $cells] cells"
  }
  remove_buffers {*}$names
  puts "drv: [llength $chains] rebuffer chains removed, [llength $names] buffers"
  return $drivers
}

# The output and the input signal pin of a buffer.
proc drv_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc drv_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Stages of setup paths that a weak driver slows: the output pins on the
# data part of each path that misses, or comes within the margin, at the
# slow corner whose transition exceeds the slew bound. In run 17d's
# sign-off three of the five misses were an SRAM's output multiplexer
# (sg13g2_mux2_2, the strongest mux2 of the kit) on 355 to 418 fF of
# routed wire, 1.14 to 1.33 ns of transition; sizing cannot mend them.
# The timer's path report is the source: a driver line that is not
# understood stops the round. Returns a dict of driver pin and
# {transition in ns, capacitance in fF}.
proc drv_setup_stages {margin slew_bound path_count} {
  set text ""
  tee -variable text [list report_checks -path_delay max -corner slow -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack -fields {slew cap fanout} -digits 4]
  # the report's capacitance unit, as femtofarads
  set prefix [sta::unit_scale_abbreviation capacitance]
  set to_ff [dict create p 1000.0 f 1.0]
  if {![dict exists $to_ff $prefix]} {
    error "drv_setup_stages: capacitance unit prefix '$prefix' not understood"
  }
  set to_ff [dict get $to_ff $prefix]
  set found [dict create]
  set start ""
  set launched 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set launched 0
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set start ""
      set launched 0
      continue
    }
    if {$start eq ""} {
      continue
    }
    # the launch clock's tree is not a data stage: the data part begins at
    # the startpoint's own pin
    if {![regexp {\s[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> pin cell]} {
      continue
    }
    if {!$launched} {
      if {$pin eq $start || [string first "$start/" $pin] == 0} {
        set launched 1
      } else {
        continue
      }
    }
    # driver lines carry fanout and capacitance ahead of slew, delay and time
    if {![regexp {^\s*\d+\s} $line]} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> fanout cap slew delay time pin]} {
      error "drv_setup_stages: driver line not understood: $line"
    }
    if {$slew <= $slew_bound || [string first / $pin] < 0} {
      continue
    }
    if {![dict exists $found $pin] || $slew > [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slew [expr {$cap * $to_ff}]]
    }
  }
  return $found
}

# Each slow stage's driver is resized to the size that brings its
# transition to the target, or, where the kit has no such size, gets a
# buffer at its output pin: the strong buffer for loads above the bound,
# the lighter one below it. Returns {resized buffered}.
proc drv_setup_drive {db block stages slew_target dont_use skip_masters buffer_cells cap_bound_ff} {
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  dict for {pin entry} $stages {
    lassign $entry slew cap
    set iterm [drv_find_iterm $block $pin]
    if {$iterm eq "NULL"} {
      error "drv_setup_drive: pin $pin is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name in $skip_masters || [$inst isDoNotTouch]} {
      continue
    }
    set ratio [expr {$slew / $slew_target}]
    set choice ""
    if {[regexp {_([0-9]+)$} $master_name -> size]} {
      foreach pair [drv_stronger_masters $db $master_name $dont_use] {
        lassign $pair candidate master
        if {$candidate >= $size * $ratio} {
          set choice $master
          break
        }
      }
    }
    if {$choice ne ""} {
      $inst swapMaster $choice
      incr resized
      puts "drv: setup: [$inst getName] $master_name -> [$choice getName] (transition [format %.3f $slew] ns, [format %.1f $cap] fF)"
      continue
    }
    lassign $buffer_cells light strong
    set cell $light
    if {$cap > $cap_bound_ff} {
      set cell $strong
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "drv_setup_drive: $pin has no place"
    }
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name drv_setup_buf \
      -net_name drv_setup_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
    puts "drv: setup: $cell on [$net getName] at $pin ($master_name, transition [format %.3f $slew] ns, [format %.1f $cap] fF)"
  }
  return [list $resized $buffered]
}
