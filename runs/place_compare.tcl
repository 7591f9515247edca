# Setup at the slow corner of a placed database on placement estimates,
# ideal clocks, with the worst slack of the solver multiplier's register
# groups. Environment: FLOW_OUT, FLOW_INPUT.
source flow/load.tcl
estimate_parasitics -placement

# the symbol port is judged after the clock tree, by sign-off's generated clock
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]

puts "place_compare: $::env(FLOW_OUT)/$::env(FLOW_INPUT)"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -path_group core_clk

# worst slack into each register group
set groups {
  u_core.u_solver.u_msub.*_high_2*
  u_core.u_solver.u_msub.*_low_2*
  u_core.u_solver.u_msub.product_*
  u_core.u_solver.u_msub.p_*_aligned*
  u_core.u_solver.u_msub.low_*
}
foreach pattern $groups {
  set cells [get_cells $pattern -filter "ref_name =~ sg13g2_sdf*"]
  if {[llength $cells] == 0} {
    error "place_compare: no register matches $pattern"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
      -to [get_pins -of_objects $cells -filter "direction==input"]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "place_compare: no timed path into $pattern"
  }
  puts [format "place_compare: %-34s %d registers, worst slack %.3f ns" $pattern [llength $cells] $worst]
}
