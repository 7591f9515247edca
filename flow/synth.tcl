yosys -import

source flow/settings.tcl

set out $::env(FLOW_OUT)
set lanes $::env(LANES)
set files [split [string trim [read [open $out/files.txt]]] "\n"]

set stdcell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# kit cells and the sram as blackboxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# read
read_slang --keep-hierarchy --top $top -G LANES=$lanes {*}$files
hierarchy -check -top $top

# assertions are for simulation
chformal -remove
delete {t:$print}

# pads whose core side is unused until scan insertion must stay
setattr -set keep 1 t:sg13g2_IOPad*

# coarse and fine generic synthesis, hierarchy kept for the count by module.
# Booth multipliers and Han-Carlson carry trees: the default ripple carry
# left the lanes' and the solver's 33- to 41-bit adders over a period, and
# Booth cuts the multipliers by a tenth.
synth -top $top -booth -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
synth -top $top -run fine:check
opt -purge

# flops keep the names of the registers they hold
yosys rename -wire {t:$_*DFF*}

# flops onto the kit's reset flops
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# delay mapping at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $core_period_ps

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# count by module, before the hierarchy goes
tee -o $out/1_synth_check.txt check -mapped
tee -q -o $out/1_synth_stat.json stat -json -liberty $stdcell_lib

# flat netlist
flatten
opt_clean -purge
check -assert -mapped
tee -o $out/1_synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
