# Timing of one stage's database at one corner, as sign-off reads it: one
# corner a session, clocks propagated. Environment: FLOW_INPUT (database),
# CORNER (slow, typ or fast), PARASITICS (placement, global_routing or
# extracted), REPORT (output file).
source flow/settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(CORNER)
set report $::env(REPORT)

# Step 1: views of the one corner
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  typ {
    set libs [list \
      $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
  }
  default {error "timing_report: unknown corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/$::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/fde_chip.sdc
source $platform/setRC.tcl

# Step 2: parasitics
switch $::env(PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {
    set_routing_layers -signal $signal_layers -clock $signal_layers
    estimate_parasitics -global_routing
  }
  extracted {
    # the corner's SPEF from flow/extract_final.tcl; extraction without a
    # SPEF read leaves the timer with no wire capacitance
    if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
      error "timing_report: extracted parasitics need SPEF set to an existing file"
    }
    read_spef $::env(SPEF)
  }
  default {error "timing_report: unknown parasitics $::env(PARASITICS)"}
}

# Step 3: the report
set mode $::env(SIGNOFF_MODE)
set handle [open $report w]
puts $handle "# $::env(FLOW_INPUT), corner $corner, mode $mode, parasitics $::env(PARASITICS)"
close $handle
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} >> $report
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/A_DOUT*] \
  -group_path_count 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing_report: $report"
