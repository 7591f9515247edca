# Setup at the slow corner of a routed database on its extracted SPEF, kit
# Liberty, with the worst slack of the solver multiplier's register groups
# and of the slices' write-data registers.
# Environment: FLOW_OUT (the run folder), FLOW_INPUT (its database,
# 5_2_route.odb unless set), SPEF.
source flow/settings.tcl

# views, database, constraints and parasitics
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)
} else {
  read_db $::env(FLOW_OUT)/5_2_route.odb
}
set ::clock_tree_built 1
read_sdc constraints/fde_chip.sdc
read_spef $::env(SPEF)

# the symbol port is judged one corner a session by sign-off's generated clock
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
report_worst_slack -max
report_tns

# worst slack into each register group
set groups {
  u_core.u_solver.u_msub.*_high_2*
  u_core.u_solver.u_msub.*_low_2*
  u_core.u_solver.u_msub.product_*
  u_core.u_solver.u_msub.p_*_aligned*
  u_core.u_solver.u_msub.low_*
  u_core.u_sram_*.din_q*
  u_core.u_solver.u_msub.c_1*
}
foreach pattern $groups {
  set worst 1e9
  set count 0
  set failing 0
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction==input && name==D"] {
    set slack [get_property $pin slack_max]
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts [format "group: %-40s %5d D pins, worst %7.3f ns, %d below 0" $pattern $count $worst $failing]
}

# the worst endpoints of core_clk, one path each
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -path_group core_clk
