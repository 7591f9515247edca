source flow/load.tcl

# global placement with timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# buffers from the timing-driven repair get their supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/3_1_global_place.odb
