# Balancing of the gated subtrees against the registers: procedures of the
# clock-tree stage.
#
# TritonCTS builds one tree per gated net and hangs every clock gate at the
# leaves of the main tree, so a gate with 1,600 registers below it clocks
# them 1.3 ns after the ungated registers. Each subtree root (a clock gate,
# or the memories' root buffer) is therefore moved to the main-tree net whose
# arrival, plus the subtree's own delay, lands its registers on the target:
# the ungated registers' mean, or that less the memories' advance.

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_of {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin == "NULL" || $pin eq ""} {
    error "arrival_of: no timing pin [iterm_name $iterm]"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || [string match *INF* $value]} {
    error "arrival_of: [iterm_name $iterm] has no arrival"
  }
  return $value
}

proc is_tree_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getName] ne "sram_clk_root"}]
}

proc is_subtree_root {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*lgcp_* $master] || [$inst getName] eq "sram_clk_root"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc root_output_net {inst} {
  foreach name {GCLK X} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return [$iterm getNet]
    }
  }
  error "root_output_net: [$inst getName] has no clock output"
}

proc root_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  error "root_input: [$inst getName] has no clock input"
}

# The sinks below a net, through tree buffers only.
proc subtree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        # a dummy load of the tree builder drives nothing
        set out_net [[$inst findITerm X] getNet]
        if {$out_net != "NULL"} {
          lappend queue $out_net
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The main tree: every net reached from the clock's first net through tree
# buffers, with its driver's arrival, place and load count; and the subtree
# roots and the registers that hang on it.
proc main_tree {first_net} {
  set nets {}
  set roots {}
  set registers {}
  set queue [list $first_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set out_net [[$inst findITerm X] getNet]
        if {$out_net != "NULL"} {
          lappend queue $out_net
        }
      } elseif {[is_subtree_root $inst]} {
        lappend roots $inst
      } elseif {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      }
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend nets [list $net $driver $loads]
    }
  }
  return [list $nets $roots $registers]
}

proc iterm_xy_um {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc list_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# One pass: measure, then move each root to its best net within
# max_distance_mm. Wire from a far driver is charged at wire_ns_per_mm, since
# the placement estimate of the new net is not known until the move.
proc balance_subtrees {first_net sram_advance wire_ns_per_mm max_distance_mm delay_step_ns damping_ns} {
  lassign [main_tree $first_net] nets roots registers
  set register_arrivals {}
  foreach iterm $registers {
    lappend register_arrivals [arrival_of $iterm]
  }
  if {[llength $register_arrivals] == 0} {
    error "balance_subtrees: no ungated registers on the main tree"
  }
  set target [list_mean $register_arrivals]
  puts [format "balance: %d main-tree nets, %d subtree roots, %d ungated registers at %.3f ns mean" \
    [llength $nets] [llength $roots] [llength $register_arrivals] $target]

  # the nets' arrivals and places
  set candidates {}
  foreach entry $nets {
    lassign $entry net driver loads
    lassign [iterm_xy_um $driver] x y
    lappend candidates [list $net [arrival_of $driver] $x $y $loads]
  }

  # the largest subtrees choose first
  set jobs {}
  foreach root $roots {
    set input [root_input $root]
    set sinks [subtree_sinks [root_output_net $root]]
    if {[llength $sinks] == 0} {
      continue
    }
    set sink_arrivals {}
    foreach iterm $sinks {
      lappend sink_arrivals [arrival_of $iterm]
    }
    set delay [expr {[list_mean $sink_arrivals] - [arrival_of $input]}]
    lappend jobs [list $root [llength $sinks] $delay]
  }
  set jobs [lsort -integer -decreasing -index 1 $jobs]

  set moved 0
  set worst_miss 0.0
  foreach job $jobs {
    lassign $job root count delay
    set input [root_input $root]
    set goal [expr {$target - $delay}]
    if {[$root getName] eq "sram_clk_root"} {
      set goal [expr {$goal - $sram_advance}]
    }
    lassign [iterm_xy_um $input] root_x root_y
    set current [$input getNet]
    set best ""
    set best_miss 1e9
    set index 0
    foreach candidate $candidates {
      lassign $candidate net arrival x y loads
      set limit 8
      if {$net eq $current} {
        set limit 9
      }
      set distance_mm [expr {(abs($x - $root_x) + abs($y - $root_y)) / 1000.0}]
      if {$net ne $current && $distance_mm > $max_distance_mm} {
        # a long new wire would slow the trunk net for every other load
        incr index
        continue
      }
      if {$loads < $limit} {
        set miss [expr {abs($arrival + $wire_ns_per_mm * $distance_mm - $goal)}]
        if {$net eq $current} {
          set current_miss $miss
          set current_index $index
        }
        if {$miss < $best_miss} {
          set best_miss $miss
          set best $index
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "balance_subtrees: no net with room for [$root getName]"
    }
    # A move that gains less than the damping loads a new net for little,
    # and the passes then chase each other's loads.
    if {[info exists current_index] && $current_miss - $best_miss < $damping_ns} {
      set best $current_index
      set best_miss $current_miss
    }
    unset -nocomplain current_index current_miss
    set chosen [lindex $candidates $best]
    set net [lindex $chosen 0]
    lassign $chosen chosen_net arrival x y
    set distance_mm [expr {(abs($x - $root_x) + abs($y - $root_y)) / 1000.0}]
    set early [expr {$goal - $arrival - $wire_ns_per_mm * $distance_mm}]
    if {$delay_step_ns > 0 && $early > $delay_step_ns} {
      # no net with room is late enough: buffers beside the root make up
      # the difference, one per step
      set count [expr {int(round($early / $delay_step_ns))}]
      set net [delay_chain $net $root $count]
      set best_miss [expr {abs($early - $count * $delay_step_ns)}]
    }
    if {$net ne $current} {
      # the old net gives up a load, the new one takes it
      for {set i 0} {$i < [llength $candidates]} {incr i} {
        if {[lindex $candidates $i 0] eq $current} {
          lset candidates $i 4 [expr {[lindex $candidates $i 4] - 1}]
        }
      }
      lset candidates $best 4 [expr {[lindex $chosen 4] + 1}]
      $input disconnect
      $input connect $net
      incr moved
    }
    if {$best_miss > $worst_miss} {
      set worst_miss $best_miss
    }
  }
  puts [format "balance: moved %d of %d subtree roots; worst estimated miss %.3f ns" \
    $moved [llength $jobs] $worst_miss]
}

# A chain of count buffers from net to beside the root; returns the net
# that the root's input should join.
proc delay_chain {net root count} {
  global balance_delay_serial
  if {![info exists balance_delay_serial]} {
    set balance_delay_serial 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set location [$root getLocation]
  set previous $net
  for {set i 0} {$i < $count} {incr i} {
    incr balance_delay_serial
    set name "clkdly_$balance_delay_serial"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  return $previous
}

# Tree buffers left with no load after the moves are removed, from the
# leaves up.
proc remove_idle_tree_buffers {first_net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    lassign [main_tree $first_net] nets roots registers
    foreach entry $nets {
      lassign $entry net driver loads
      if {$loads == 0 && [is_tree_buffer [$driver getInst]]} {
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  puts "balance: removed $removed idle tree buffers"
}

# The spread that sign-off's clock check and hold repair see: every
# core_clk register pin, by subtree, as a short table.
proc report_register_spread {label} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend values [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set p5 [lindex $sorted [expr {int($count * 0.05)}]]
  set p95 [lindex $sorted [expr {int($count * 0.95)}]]
  puts [format "clock spread %s: %d core_clk pins, min %.3f, 5%% %.3f, mean %.3f, 95%% %.3f, max %.3f ns" \
    $label $count [lindex $sorted 0] $p5 [list_mean $sorted] $p95 [lindex $sorted end]]
}

# A clock gate with more registers than max_sinks is split before the tree
# is built: clones with the same inputs each take the registers of one
# cluster, found by k-means on the registers' places. A tree under 1,600
# registers is 1.9 ns deep, and no main-tree net within reach is early
# enough to land it on the registers' mean.
proc clone_large_gates {block max_sinks} {
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    set parts [expr {($count + $max_sinks - 1) / $max_sinks}]
    set places {}
    foreach iterm $sinks {
      lappend places [iterm_xy_um $iterm]
    }
    set labels [kmeans_labels $places $parts]
    set master [$inst getMaster]
    for {set part 1} {$part < $parts} {incr part} {
      set name "[$inst getName]_clone$part"
      set clone [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin eq "GCLK" || $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        [$clone findITerm $pin] connect $net
      }
      set clone_net [odb::dbNet_create $block "${name}_gclk"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0.0
      set sum_y 0.0
      set members 0
      foreach iterm $sinks place $places label $labels {
        if {$label == $part} {
          $iterm disconnect
          $iterm connect $clone_net
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr members
        }
      }
      $clone setLocation [ord::microns_to_dbu [expr {$sum_x / $members}]] \
        [ord::microns_to_dbu [expr {$sum_y / $members}]]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts "balance: [$inst getName] with $count registers split into $parts gates"
  }
  return $clones
}

# Cluster labels 0..parts-1 for a list of {x y}, by ten rounds of k-means
# from seeds spread along the list sorted by x then y.
proc kmeans_labels {places parts} {
  set order [lsort -real -index 0 $places]
  set centres {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend centres [lindex $order [expr {int(($i + 0.5) * [llength $order] / $parts)}]]
  }
  set labels {}
  for {set round 0} {$round < 10} {incr round} {
    set labels {}
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance 1e18
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lappend labels $best
    }
    set new_centres {}
    for {set i 0} {$i < $parts} {incr i} {
      set sum_x 0.0
      set sum_y 0.0
      set members 0
      foreach place $places label $labels {
        if {$label == $i} {
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr members
        }
      }
      if {$members > 0} {
        lappend new_centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      } else {
        lappend new_centres [lindex $centres $i]
      }
    }
    set centres $new_centres
  }
  return $labels
}

# Loads split into groups of at most max_fanout by recursive bisection
# along the wider side; returns a list of lists of iterms.
proc bisect_loads {iterms max_fanout} {
  if {[llength $iterms] <= $max_fanout} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set entries {}
  foreach iterm $iterms {
    lassign [iterm_xy_um $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend entries [list $x $y $iterm]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index 1
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set index 0
  }
  set sorted [lsort -real -index $index $entries]
  # halves that are whole multiples of the group size where possible
  set groups [expr {([llength $iterms] + $max_fanout - 1) / $max_fanout}]
  set first [expr {($groups / 2) * $max_fanout}]
  set low {}
  set high {}
  foreach entry [lrange $sorted 0 [expr {$first - 1}]] {
    lappend low [lindex $entry 2]
  }
  foreach entry [lrange $sorted $first end] {
    lappend high [lindex $entry 2]
  }
  return [concat [bisect_loads $low $max_fanout] [bisect_loads $high $max_fanout]]
}

# The tree builder leaves out the buffers of short H-tree levels, so that a
# subtree root drives all 32 buffers of its last level; the kit's fanout
# limit of 8 binds clock nets too. Each tree-buffer net with more loads
# gets one buffer per group of at most max_fanout loads, at the group's
# centroid. Returns the number of buffers added.
proc split_wide_clock_nets {block max_fanout master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > $max_fanout} {
      lappend jobs [list $net $loads]
    }
  }
  set added 0
  foreach job $jobs {
    lassign $job net loads
    set part 0
    foreach group [bisect_loads $loads $max_fanout] {
      set name "[$net getName]_split$part"
      incr part
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [iterm_xy_um $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $group]}]] \
        [ord::microns_to_dbu [expr {$sum_y / [llength $group]}]]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "balance: [$net getName] with [llength $loads] loads split into $part groups"
  }
  return $added
}

# The registers that launch a port's outputs are judged as a group (port
# skew). They get leaf buffers of their own, at most group_size registers
# each, so that routing cannot spread them: with each register on its own
# tree net, 0.12 ns of spread at placement became 0.64 ns routed (run 14).
# A register farther than far_um from its group's centre gets a leaf of its
# own: u_sym_tx.sym_err sat 480 um from the leaf that it shared with two
# edge registers and saw a 0.188 ns edge at the typical corner (run 16's
# estimate), against 0.150 ns. Each leaf hangs on the main-tree net with
# room whose arrival, plus the wire to the leaf and one buffer, lands
# nearest the group's mean. Far-pin buffers left idle are removed afterwards.
proc group_port_registers {first_net ports group_size far_um max_fanout master_name buffer_ns wire_ns_per_mm max_distance_mm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set cells [get_fanin -to [get_ports $ports] -flat -only_cells -startpoints_only]
  set clocks {}
  set arrivals {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst == "NULL" || $inst eq ""} {
      error "group_port_registers: no instance [get_full_name $cell]"
    }
    set clock [$inst findITerm CLK]
    if {$clock == "NULL"} {
      continue
    }
    lappend clocks $clock
    lappend arrivals [arrival_of $clock]
  }
  if {[llength $clocks] == 0} {
    error "group_port_registers: no registers launch $ports"
  }
  set target [list_mean $arrivals]

  # Step 1: groups by place, and far registers alone
  set groups {}
  foreach group [bisect_loads $clocks $group_size] {
    lassign [group_centre $group] centre_x centre_y
    set near {}
    foreach iterm $group {
      lassign [iterm_xy_um $iterm] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) > $far_um} {
        lappend groups [list $iterm]
      } else {
        lappend near $iterm
      }
    }
    if {[llength $near] > 0} {
      lappend groups $near
    }
  }

  # Step 2: one leaf buffer per group, at the group's centre, on the
  # main-tree net with room that lands nearest the target
  lassign [main_tree $first_net] nets roots registers
  set added_loads [dict create]
  set part 0
  set worst_miss 0.0
  foreach group $groups {
    lassign [group_centre $group] centre_x centre_y
    set best ""
    set best_miss ""
    foreach entry $nets {
      lassign $entry net driver loads
      set extra 0
      if {[dict exists $added_loads [$net getName]]} {
        set extra [dict get $added_loads [$net getName]]
      }
      if {$loads + $extra + 1 > $max_fanout} {
        continue
      }
      lassign [iterm_xy_um $driver] x y
      set distance_mm [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 1000.0}]
      if {$distance_mm > $max_distance_mm} {
        continue
      }
      set landing [expr {[arrival_of $driver] + $wire_ns_per_mm * $distance_mm + $buffer_ns}]
      set miss [expr {abs($landing - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      error [format "group_port_registers: no main-tree net with room within %.1f mm of (%.0f, %.0f) um" \
        $max_distance_mm $centre_x $centre_y]
    }
    dict incr added_loads [$best getName]
    set worst_miss [expr {max($worst_miss, $best_miss)}]
    set name "port_clk_leaf$part"
    incr part
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $buffer setPlacementStatus PLACED
    puts [format "balance: %s with %d port registers from %s, estimated miss %.3f ns" \
      $name [llength $group] [$best getName] $best_miss]
  }
  puts [format "balance: %d port registers (mean %.3f ns) on %d leaf buffers, worst estimated miss %.3f ns" \
    [llength $clocks] $target $part $worst_miss]
  remove_idle_tree_buffers $first_net
  return $part
}

proc group_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy_um $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
