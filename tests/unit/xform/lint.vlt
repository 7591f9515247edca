`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule SPECIFYIGN
// disable iff in the assertions reads the reset synchronously
lint_off -rule SYNCASYNCNET -file "*/rtl/fde_xform.sv"
