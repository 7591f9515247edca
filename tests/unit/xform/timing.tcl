set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty $library
read_verilog $out/$top.v
link_design $top

create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 3 -digits 3 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3
report_wns -digits 3
