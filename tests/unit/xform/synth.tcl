yosys -import

set repo $::env(REPO)
source $repo/flow/settings.tcl
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set stdcell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# read
read_liberty -lib $stdcell_lib
set parameters {}
if {$top eq "fde_xform"} {
  set parameters {-G LANES=2}
}
read_slang --top $top {*}$parameters \
  $repo/rtl/fde_pkg.sv $repo/rtl/fde_clock_gate.sv $repo/rtl/fde_lane.sv \
  $repo/rtl/fde_phasor_rom.sv $repo/rtl/fde_xform.sv
hierarchy -check -top $top

# assertions are for simulation
chformal -remove

# generic synthesis
synth -top $top -flatten
select -assert-none {t:$dlatch t:$adlatch t:$_DLATCH_* t:$_DLATCHSR_* t:$sr t:$_SR_*}
tee -o $out/${top}_generic.txt stat

# mapping, delay driven with buffering and sizing. ABC aims at 5.5 ns, since
# its delay model leaves out about 1 ns of the loads that STA sees, and the
# budget for the logic of one cycle is 6.5 ns.
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
set script [open $out/speed.abc w]
puts $script "strash"
puts $script "dch"
puts $script "map -D 5500"
puts $script "buffer -p"
puts $script "upsize -D 5500"
puts $script "dnsize -D 5500"
close $script
abc -script $out/speed.abc -liberty $stdcell_lib {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
tee -o $out/${top}_mapped.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr $out/${top}.v
