# Setup at the slow corner of a final database on sign-off's own SPEF, with
# the standard cells from one of the two Liberty copies on the machine:
# LIBERTY_SOURCE kit (the kit's libs.ref, which the flow reads) or platform
# (the flow platform's copy, which sign-off reads). One corner a session.
# Environment: FLOW_OUT, FLOW_INPUT, SPEF, LIBERTY_SOURCE; ENDPOINT_SLACK_MAX
# (optional, ns) lists every core_clk endpoint up to that slack.
source flow/settings.tcl

# views
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
switch $::env(LIBERTY_SOURCE) {
  kit {set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
  platform {set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
  default {error "liberty_probe: unknown LIBERTY_SOURCE $::env(LIBERTY_SOURCE)"}
}
read_liberty $cells
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# database, constraints and parasitics
read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/fde_chip.sdc
read_spef $::env(SPEF)

# the symbol port is judged one corner a session by sign-off's generated
# clock; its ideal reading here is set aside as in the flow's repair steps
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]

# figures
puts "liberty_probe: $cells"
report_worst_slack -max
report_tns
set violators 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  incr violators
}
puts "liberty_probe: $violators setup endpoints below 0"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -path_group core_clk
if {[info exists ::env(ENDPOINT_SLACK_MAX)]} {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
    -path_group core_clk -slack_max $::env(ENDPOINT_SLACK_MAX)
}
