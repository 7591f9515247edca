# reports at the slow corner with 5% derates and 0.26 ns setup uncertainty;
# clocks are ideal until the tree is built
set report $out/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} >> $report

# the sram read path: macro clock to the capture register
set sram_report $out/3_place_sram_read.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/A_DOUT*] \
  -group_path_count 3 -fields {slew cap fanout} > $sram_report

# summary lines for the log
report_design_area
report_worst_slack -max
report_tns
