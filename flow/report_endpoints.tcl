source flow/load.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack -format end -path_group core_clk > $::env(FLOW_OUT)/3_place_endpoints.txt
report_worst_slack -max
