# The stages from the clock tree on repair setup at the slow corner and hold
# at the fast one, so both are loaded. Sign-off reads one corner a session;
# the flow's figures per corner come from flow/timing_report.tcl, which does
# the same.
source flow/settings.tcl
source flow/late_settings.tcl
set out $::env(FLOW_OUT)

# views
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/$::env(FLOW_INPUT)

# constraints of the flow's mode, and the platform's wire estimates
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc constraints/fde_chip.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
