source flow/settings.tcl
set out $::env(FLOW_OUT)

# views
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/$::env(FLOW_INPUT)

# constraints of the flow's mode, and the platform's wire estimates
read_sdc constraints/fde_chip.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
