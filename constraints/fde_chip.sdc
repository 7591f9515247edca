# modes: func (default), shift and bist, chosen by SIGNOFF_MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
  error "fde_chip.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.695
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# smp_clk, asynchronous to core_clk
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

# sym_clk is the divider flop's output, forwarded through its pad. The
# generated clock sits on the port, after the flop and the pad, because one
# on the divider's own output stops the clock tree builder.
create_generated_clock -name sym_clk -source [get_ports core_clk] -divide_by 4 [get_ports sym_clk]

# uncertainty and derates
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins by mode. The pad cells' Liberty has no function from pad to
# p2c, so a constant on a port stops at its pad; each value is set on the
# port and on its pad's core-side pin.
proc hold_test_pin {port value} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
  set_case_analysis $value [get_ports $port]
  set_case_analysis $value [get_pins -of_objects $pad -filter "direction==output"]
}

# scan_mode is static: low in functional use and in bist, high for scan
if {$mode eq "shift"} {
  hold_test_pin scan_mode 1
} else {
  hold_test_pin scan_mode 0
}
# bist_mode is static: high only for memory bist. Scan and memory BIST are
# separate tests, and the tester holds bist_mode low through scan.
if {$mode ne "bist"} {
  hold_test_pin bist_mode 0
}
if {$mode eq "bist"} {
  hold_test_pin bist_mode 1
}
# scan_en is low outside scan; shift leaves it free to time shift and capture
if {$mode ne "shift"} {
  hold_test_pin scan_en 0
}
# the scan inputs carry no data outside scan and have budgets only in shift
if {$mode ne "shift"} {
  foreach index {0 1 2 3} {
    hold_test_pin scan_in\[$index\] 0
  }
}

# In scan shift and capture the tester holds the sample port and rst_n at
# fixed levels: the sample domain runs on core_clk, and scan patterns, not
# the functional crossing, cover these inputs.
if {$mode eq "shift"} {
  hold_test_pin smp_valid 0
  foreach index {0 1 2 3 4 5 6 7} {
    hold_test_pin smp_data\[$index\] 0
  }
  hold_test_pin rst_n 1
}

# The test clock mux passes smp_clk in functional use and core_clk in scan.
# Its case analysis alone still leaves both clocks on the sample domain in
# the timer's clock network, so the arc of the unused input is cut.
set test_clock_mux [get_cells u_core.u_smp_clock_mux.u_cell]
if {$mode eq "shift"} {
  set_disable_timing -from A0 -to X $test_clock_mux
} else {
  set_disable_timing -from A1 -to X $test_clock_mux
}

# design rules: the kit's fanout limit, clocks included
set_max_fanout 8 [current_design]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# sample port, from smp_clk at its pin
set_input_delay -clock smp_clk -max 9.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -min 2.0 [get_ports {smp_data[*] smp_valid}]

# symbol port, to the forwarded sym_clk at its pin
set symbol_ports [get_ports {sym_data[*] sym_valid sym_start sym_err}]
if {$mode ne "shift"} {
  set_output_delay -clock sym_clk -max 14.0 $symbol_ports
  set_output_delay -clock sym_clk -min 0.0 $symbol_ports
}

# The symbol outputs are launched at the core_clk edge where sym_clk falls and
# captured at the next sym_clk rise, two core cycles later, so setup moves
# back one launch edge. They change again only at the next sym_clk fall, two
# core cycles after that rise, so hold is checked against that launch: three
# launch edges after the default one, which lies one core cycle after the
# setup launch. The bench asserts at the pins that these outputs change only
# at the core_clk edge where sym_clk falls.
set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to [get_clocks sym_clk]
set_multicycle_path -hold 3 -start -from [get_clocks core_clk] -to [get_clocks sym_clk]


# scan port, from core_clk at its pin
if {$mode eq "shift"} {
  set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*] scan_en}]
  set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[*] scan_en}]
}
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Outside shift the scan outputs show the last flop of each chain, which no
# one reads: they carry chain data only in shift, where they have a budget.
if {$mode ne "shift"} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# crossings
set max_crossing 8.695

# The FIFO's Gray pointers and its storage cross between smp_clk and core_clk
# through two-flop synchronizers; the bound keeps a pointer's bits within one
# core period of each other, and hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $max_crossing -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The read pointer goes back to the write side the same way.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency $max_crossing -from [get_clocks core_clk] -to [get_clocks smp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
}

# rst_n asserts asynchronously and deasserts through each domain's two-flop
# synchronizer, so it needs a bound and no hold check.
set_max_delay -ignore_clock_latency $max_crossing -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_done and bist_fail are registered levels that the host reads without
# a clock, and the interface gives them no budget, so they keep a bound.
set_max_delay -ignore_clock_latency $max_crossing -to [get_ports {bist_done bist_fail}]

# In scan shift the symbol port carries no frame and has no budget, so its
# outputs keep a bound.
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency $max_crossing -to $symbol_ports
}

