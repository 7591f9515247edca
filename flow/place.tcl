source flow/load.tcl

# sizing and electrical repair. The test pins are constants under each
# mode's case analysis, and repair_design leaves a constant net unbuffered,
# so they are freed for the repair and the constraints are read again.
estimate_parasitics -placement
foreach port {scan_mode scan_en bist_mode} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
  unset_case_analysis [get_ports $port]
  unset_case_analysis [get_pins -of_objects $pad -filter "direction==output"]
}
repair_design
read_sdc constraints/fde_chip.sdc

# Setup repair on the placed netlist by sizing, pin swaps and cloning. Its
# rebuffering move strung 50 sg13g2_buf_1 along one net of the solver's
# normalizer and then failed there by 1.7 ns, so it is left out.
repair_timing -setup -setup_margin 0.1 -repair_tns 50 -skip_buffering
global_connect

# legal rows
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

source flow/place_report.tcl
