# the bond pads have no simulation model and no logic
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {bondpad_70x70} $::env(SCAN_NETLIST)
