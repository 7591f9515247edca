# Timing repair steps shared by the global-route and post-route stages.

# repair_timing stops with RSZ-0074 where the global route of a net reaches
# only part of its pins: the resizer then cannot build the net's tree. Both
# setup repair steps of run 15's post-route round stopped so on their first
# pass, on one net. The net that the message names is held dont_touch and
# the repair runs again, at most max_retries times; the held nets are
# released afterwards. Any other error, or a message without a net, ends
# the step with the error.
proc repair_timing_holding_nets {label max_retries args} {
  set held {}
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
    set_dont_touch $net
    lappend held $net
    puts "repair: $label: RSZ-0074 on net $net_name, held dont_touch ($attempt so far), repair runs again"
  }
  foreach net $held {
    unset_dont_touch $net
  }
  puts "repair: $label: [llength $held] nets held, $status"
  return [expr {$status eq "ok"}]
}
