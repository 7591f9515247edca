# worst register-to-register paths of the mapped fde_decide at the slow
# corner, after fanout buffering (no wires, ideal clocks)
set out $::env(SYNTH_OUT)
set lanes $::env(SYNTH_LANES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/fde_decide_$lanes.v
link_design fde_decide

create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

# without buffering the enables and counters drive hundreds of pins each
set_max_fanout 16 [current_design]
repair_design

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 8 -digits 3 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3
report_wns -digits 3
