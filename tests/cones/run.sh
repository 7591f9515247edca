#!/bin/bash
# Proves each mapped logic cone (flow/cone_synth.tcl) equal to the pipeline
# stage of the RTL that it restates, by SAT on a miter of the two, then
# proves that a reference with one flipped output bit fails.
# Usage: tests/cones/run.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/cones_check}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work"

# Step 1: the mapped cones
if ! CONE_OUT_DIR=$work/cones yosys -q -l "$work/cone_synth.log" -c flow/cone_synth.tcl > /dev/null; then
    echo "cones: synthesis of the cones failed, see $work/cone_synth.log"
    exit 1
fi

# Step 2: one proof per cone and reference set
prove() {
    local stage=$1 references=$2 log=$3
    cat > "$log.ys" <<SCRIPT
read_liberty -ignore_miss_func $lib
read_verilog $work/cones/msub_stage$stage.v
read_slang --top ref_stage$stage $references/ref_stage$stage.sv
proc
miter -equiv -flatten -make_outputs ref_stage$stage msub_stage$stage miter
hierarchy -top miter
flatten
opt -fast
sat -verify -prove trigger 0 miter
SCRIPT
    timeout 1200 yosys -l "$log" -q "$log.ys" > /dev/null 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
        echo proved
    elif grep -q "proof did fail" "$log"; then
        echo refuted
    else
        echo "undecided (exit $status)"
    fi
}

python3 tests/cones/references.py rtl/fde_solver_msub.sv "$work/good" || exit 1
python3 tests/cones/references.py rtl/fde_solver_msub.sv "$work/bad" --bad || exit 1
failed=0
for stage in 3 4; do
    good=$(prove $stage "$work/good" "$work/stage$stage.log")
    bad=$(prove $stage "$work/bad" "$work/stage${stage}_bad.log")
    echo "cones: msub_stage$stage against the RTL: $good; against a flipped output bit: $bad"
    if [ "$good" != proved ] || [ "$bad" != refuted ]; then
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "cones: FAIL"
    exit 1
fi
echo "cones: PASS, 2 cones proved equal to the RTL, 2 bad references refuted"
