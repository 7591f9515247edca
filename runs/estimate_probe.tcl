# Which nets does a post-route repair step on Steiner estimates take off
# the SPEF? The buffer removal of flow/eco.tcl's Step 1a' runs alone on a
# routed database with its SPEFs, and the capacitance of five long nets is
# read before and after it. Environment as for flow/eco.tcl: FLOW_OUT,
# FLOW_INPUT (5_5_drv.odb), SIGNOFF_MODE=func, CLOCK_TREE_BUILT=1, and
# SPEF_DIR, which holds 5_5_drv_slow.spef and 5_5_drv_fast.spef from
# flow/extract_final.tcl. Run from the repository's root:
#   openroad -exit -no_splash -threads 2 runs/estimate_probe.tcl
source flow/load_corners.tcl
source flow/repair_steps.tcl

# Step 1: the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_DIR)/5_5_drv_$corner.spef
}

# Step 2: the nets' capacitance at the slow corner, as report_net prints it
set probe_nets {net25714 net25981 u_core.slice_req[538] _069880_ net27556}
proc show {label} {
  global probe_nets
  foreach name $probe_nets {
    set text ""
    tee -variable text [list report_net -corner slow $name]
    set found 0
    foreach line [split $text "\n"] {
      if {[string match "*apacitance*" $line]} {
        puts "probe: $label $name $line"
        set found 1
      }
    }
    if {!$found} {
      error "estimate_probe: report_net printed no capacitance for $name"
    }
  }
  report_worst_slack -max
}
show "spef"

# Step 3: the buffer removal as flow/eco.tcl runs it, then the same nets
set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
with_steiner_estimates {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "unbuffer"
}
show "after unbuffer on estimates"
