# Timing repair steps shared by the global-route and post-route stages.

# repair_timing stops with RSZ-0074 where the global route of a net reaches
# only part of its pins: the resizer then cannot build the net's tree. Both
# setup repair steps of run 15's post-route round stopped so on their first
# pass, on one net. The net that the message names is held dont_touch and
# the repair runs again, at most max_retries times. A net held dont_touch
# still had its tree built from its driver (run 16 stopped 20 times on
# _055872_), so a net named twice also has its driver's instance held.
# Everything held is released afterwards. Any other error, or a message
# without a net, ends the step with the error.
proc repair_timing_holding_nets {label max_retries args} {
  set held {}
  set held_names {}
  set held_drivers {}
  set held_driver_names {}
  set attempt 0
  set status ok
  while {1} {
    set output ""
    set failed [catch {tee -variable output [list repair_timing {*}$args]} message]
    if {!$failed} {
      break
    }
    if {$message ne "RSZ-0074"} {
      set status "stopped: $message"
      break
    }
    if {![regexp {and net '([^']+)'} $output -> net_name]} {
      set status "stopped: RSZ-0074 without a net name"
      break
    }
    if {$attempt >= $max_retries} {
      set status "stopped: RSZ-0074 on $net_name after $max_retries held nets"
      break
    }
    incr attempt
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
      set status "stopped: RSZ-0074 on $net_name, which the timer does not find"
      break
    }
    if {[lsearch -exact $held_names $net_name] < 0} {
      set_dont_touch $net
      lappend held $net
      lappend held_names $net_name
      puts "repair: $label: RSZ-0074 on net $net_name, held dont_touch ($attempt so far), repair runs again"
      continue
    }
    if {![regexp {for pin '([^']+)/[^'/]+'} $output -> driver_name]} {
      set status "stopped: RSZ-0074 on $net_name again, without a driver name"
      break
    }
    set driver [get_cells -quiet $driver_name]
    if {$driver eq "" || [lsearch -exact $held_driver_names $driver_name] >= 0} {
      set status "stopped: RSZ-0074 on $net_name with its driver $driver_name held"
      break
    }
    set_dont_touch $driver
    lappend held_drivers $driver
    lappend held_driver_names $driver_name
    puts "repair: $label: RSZ-0074 on net $net_name again, driver $driver_name held dont_touch, repair runs again"
  }
  foreach net $held {
    unset_dont_touch $net
  }
  foreach driver $held_drivers {
    unset_dont_touch $driver
  }
  puts "repair: $label: [llength $held] nets and [llength $held_drivers] drivers held, $status"
  return [expr {$status eq "ok"}]
}

# repair_timing switches the resizer to trees built from the global routes
# whenever every net has a wire (its Tcl calls design_is_routed). On a
# routed database whose fresh guides reach only part of some nets' pins it
# then stops with RSZ-0074 on its first pass (run 16's post-route round, on
# net _055872_, in every setup step and in repair_design). The post-route
# repair steps run inside this procedure: design_is_routed reads false for
# their duration, the nets they change are estimated on Steiner trees, and
# every other net keeps its extracted parasitics.
proc with_steiner_estimates {script} {
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  set failed [catch {uplevel 1 $script} message options]
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed
  if {$failed} {
    return -options $options $message
  }
  return $message
}
