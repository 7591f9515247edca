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
