`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule SPECIFYIGN
// the assertions' disable iff reads the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*/rtl/fde_decide.sv"
