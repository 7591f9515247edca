#!/bin/bash
# The solver multiplier (fde_solver_msub) synthesized alone under three ABC
# mappings, and the worst zero-wire setup slack of each register group at
# the slow corner with the kit's Liberty, ideal clocks, 115 MHz:
#   area:  the flow's own (synth with its generic ABC pass, then
#          abc_area.script of the flow scripts)
#   speed: no generic ABC pass, then abc_speed.script of the flow scripts
#   delay: no generic ABC pass, then strash, balance and &nf against 2.5 ns
# Usage: runs/msub_mapping.sh [WORK_DIR]
set -eu
cd "$(dirname "$0")/.."
work=${1:-build/msub_mapping}
mkdir -p "$work"
printf 'strash\nbalance\n&get -n\n&nf {D}\n&put\n' > "$work/abc_delay.script"

for mapping in area speed delay; do
    case $mapping in
        area)  generic=""; script="\$::env(FLOW_HOME)/scripts/abc_area.script"; target=8695 ;;
        speed) generic="-noabc"; script="\$::env(FLOW_HOME)/scripts/abc_speed.script"; target=2500 ;;
        delay) generic="-noabc"; script="$work/abc_delay.script"; target=2500 ;;
    esac
    cat > "$work/$mapping.ys.tcl" <<SCRIPT
yosys -import
source flow/settings.tcl
set lib [lindex \$slow_libs 0]
read_liberty -lib \$lib
read_slang --keep-hierarchy --top fde_solver_msub rtl/fde_pkg.sv rtl/fde_clock_gate.sv rtl/fde_solver_norm.sv rtl/fde_solver_msub.sv
hierarchy -check -top fde_solver_msub
synth -top fde_solver_msub -booth -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
synth -top fde_solver_msub -run fine:check $generic
opt -purge
yosys rename -wire {t:\$_*DFF*}
dfflibmap -liberty \$lib
opt
abc -script $script -liberty \$lib -D $target
opt_clean -purge
flatten
tee -o $work/$mapping.stat stat -liberty \$lib
write_verilog -noattr $work/$mapping.v
SCRIPT
    yosys -q -c "$work/$mapping.ys.tcl" > "$work/$mapping.log" 2>&1
    cat > "$work/$mapping.sta.tcl" <<SCRIPT
read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/$mapping.v
link_design fde_solver_msub
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.006 [all_outputs]
report_checks -path_delay max -format end -group_path_count 2000 -endpoint_path_count 1
SCRIPT
    sta -no_init -no_splash -exit "$work/$mapping.sta.tcl" > "$work/$mapping.sta.log" 2>&1
done

# worst slack of each register group's data pins
echo "| Register group | area | speed | delay |"
echo "|---|---|---|---|"
for mapping in area speed delay; do
    grep -E '/D \(' "$work/$mapping.sta.log" \
        | sed -E 's/\[[0-9]+\]//; s/\$_[A-Z0-9_]+//; s|/D$||' \
        | awk -v m=$mapping '{name=$1; sub("/D$","",name); s=$(NF-1); if (!(name in w) || s < w[name]) w[name]=s} END {for (k in w) print k, m, w[k]}'
done | sort | awk '{v[$1","$2]=$3; g[$1]=1} END {for (k in g) printf "| %s | %s | %s | %s |\n", k, v[k",area"], v[k",speed"], v[k",delay"]}' | sort
for mapping in area speed delay; do
    echo "$mapping: $(grep -E 'cells$' "$work/$mapping.stat" | awk '{print $1}') cells, $(grep -E 'Chip area' "$work/$mapping.stat" | awk '{print $NF}') um2"
done
