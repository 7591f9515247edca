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
synth -top $top -run fine:check -noabc
opt -purge

# the solver multiplier's stages 3 and 4 (four-term sums, alignment and
# the low add) go into a module of their own, which ABC maps for delay:
# the area mapping turns their carry trees back into ripple rows, which
# miss setup on the routed die with the kit's Liberty (run 19), while the
# Booth products of stage 2 need the area mapping
set msub_module {fde_solver_msub$fde_chip.u_core.u_solver.u_msub}
set sums_module {fde_solver_msub_sums$fde_chip.u_core.u_solver.u_msub.u_sums}
set stage_registers {product_re_3 product_im_3 p_re_aligned p_im_aligned low_re_4 low_im_4
  p_re_high_4 p_im_high_4 middle_generate_re_4 middle_generate_im_4 middle_propagate_re_4
  middle_propagate_im_4}
set register_wires {}
foreach name $stage_registers {
  lappend register_wires "w:${name}*"
  if {[llength $register_wires] > 1} {
    lappend register_wires "%u"
  }
}
# one wire per bit, since the product registers' sign bits drive the top
# bit of the aligned products, whose other bits the stage logic drives
splitnets $msub_module
yosys cd $msub_module
select -set stage_flops {*}$register_wires {%ci1} {t:$_DFF_PN0_} {%i}
select -set stage_inputs @stage_flops {%ci1:+[D]} @stage_flops {%d}
select -set stage_logic @stage_inputs {%ci*:-$_DFF_PN0_[Q]} {t:*} {%i} {t:$_DFF_PN0_} {%d}
tee -o $out/1_synth_sums.txt select -count @stage_flops
tee -a $out/1_synth_sums.txt select -count @stage_logic
# private port names: public ones are numbered in a different order from
# run to run, and the netlist with them
submod -hidden -name $sums_module @stage_logic
yosys cd ..

# the generic ABC pass of synth's fine step, on everything else
abc $sums_module {%n}
opt -fast
opt -purge

# flops keep the names of the registers they hold
yosys rename -wire {t:$_*DFF*}

# flops onto the kit's reset flops
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# delay mapping at the slow corner; the sums against a target below what
# they reach, so that every path is mapped for delay
set sums_delay_ps 2500
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $core_period_ps $sums_module {%n}
abc -script flow/abc_delay.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $sums_delay_ps $sums_module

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
