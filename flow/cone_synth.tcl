# Maps the logic cones of flow/cones/cones.tcl for delay, for the logic eco
# round (flow/cone_eco.tcl). The main synthesis maps for area under the
# period: its generic step's ABC pass and ABC's area script turn the
# Han-Carlson trees of the adders back into ripple rows, and a sum of
# several operands is mapped as ripple rows from the start. On the routed
# die, with the kit's Liberty revision 0.1.4, those rows miss setup. Here
# the adders keep their prefix trees, and ABC maps against cone_delay_ps
# without rewriting the graph for area.
# Environment: CONE_OUT_DIR, where each cone's JSON netlist goes.
yosys -import

source flow/settings.tcl
source flow/cones/cones.tcl

set out_dir $::env(CONE_OUT_DIR)
file mkdir $out_dir
set stdcell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# the inputs come from register outputs and the outputs go to register
# data pins
set constraints_file $out_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

foreach cone $cone_list {
  lassign $cone name source prefix renames

  # Step 1: read the cone
  design -reset
  read_liberty -lib $stdcell_lib
  read_slang --top $name $source
  hierarchy -check -top $name

  # Step 2: generic synthesis without ABC; adders get Han-Carlson carry trees
  synth -top $name -run :fine
  techmap -map +/techmap.v -map +/choices/han-carlson.v
  opt -fast
  synth -top $name -run fine:check -noabc
  opt -purge

  # Step 3: delay mapping at the slow corner
  abc -script flow/cones/abc_delay.script -liberty $stdcell_lib {*}$dont_use_args \
    -constr $constraints_file -D $cone_delay_ps
  opt_clean -purge
  hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

  # Step 4: a mapped netlist, checked and written
  check -assert -mapped
  tee -o $out_dir/$name.stat stat -liberty $stdcell_lib
  write_json $out_dir/$name.json
  write_verilog -noattr $out_dir/$name.v
}
