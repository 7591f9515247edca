yosys -import

# trial synthesis of fde_decide: generic synthesis, latch check, mapping to
# the slow corner, netlist for a quick timing check
set repo $::env(REPO)
source $repo/flow/settings.tcl
set out $::env(SYNTH_OUT)
set lanes $::env(SYNTH_LANES)
set top fde_decide
set stdcell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# read
read_liberty -lib $stdcell_lib
read_slang --keep-hierarchy --top $top -G LANES=$lanes \
  $repo/rtl/fde_pkg.sv $repo/rtl/fde_clock_gate.sv $repo/rtl/fde_phasor_rom.sv \
  $repo/rtl/fde_train_seq.sv $repo/rtl/fde_phase_loop.sv $repo/rtl/fde_slice_pass.sv \
  $repo/rtl/fde_chan_update.sv $repo/rtl/fde_decide.sv
hierarchy -check -top $top

# the assertions are for simulation
chformal -remove

# generic synthesis, hierarchy kept for the per-unit counts
synth -top $top
select -assert-none {t:$dlatch t:$adlatch t:$_DLATCH_* t:$_DLATCHSR_* t:$sr t:$_SR_*}

# mapping, with ABC held to the 6.5 ns logic budget of a cycle
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
abc -liberty $stdcell_lib {*}$dont_use_args -D 6500
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -o $out/${top}_${lanes}_units.txt stat -liberty $stdcell_lib
flatten
opt_clean -purge
check -assert -mapped
tee -o $out/${top}_${lanes}_mapped.txt stat -liberty $stdcell_lib

# readable instance names for the timing report
autoname
write_verilog -noattr -noexpr $out/${top}_${lanes}.v
