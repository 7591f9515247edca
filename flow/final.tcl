# Filler, supplies and the final database, DEF and netlist.
source flow/load_corners.tcl

# Step 1: filler in every row gap that decap left (gaps under four sites)
filler_placement $fill_cells
global_connect
check_placement -verbose

# Step 2: save. The DEF is written before any extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
report_design_area
