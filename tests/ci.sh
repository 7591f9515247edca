#!/bin/bash
# the checks of every landing; ends with the plain count line
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 30 "$log"
        echo "ci: $name FAILED, see $log"
    fi
}

# model and case files
step model python3 model/check_model.py

# sign-off: lock, design, bench, coverage and mutants on the RTL
step function signoff run signoff/fde_chip.toml --only lock,design,bench,coverage,mutants \
    -j 8 --out build/ci/function

# four-state simulation of the chip from an unknown start
step xcheck tests/xcheck/run.sh

# BIST entry while a block is processed or a frame goes out, at two and
# three lanes, and the schedule at the status pins against its table
step bist_entry tests/bist_entry/run.sh
step schedule tests/schedule/run.sh

# the discard threshold at the pins, a run of the bench beside its list of
# twelve; then sign-off's planted faults, each of which that run must fail
step spacing_edge tests/spacing_edge/run.sh
step faults signoff run signoff/fde_chip.toml --only faults -j 8 --out build/ci/faults

# flow through global placement, held to the floorplan targets and the constraints
step flow make flow-ci

# scan shift and capture simulation of the stitched database's netlist,
# with the flush check's own bad input
step scan tests/scan/run.sh build/flow/3_2_scan.odb build/flow/3_2_scan_chains.rpt

# the flow's own checks, each seen to fail on a bad input: spare cells,
# utilization, decap gaps, spare distance, the clock report, the GDS stage,
# the pinout table, the IR and congestion pictures, the supply
# electromigration check, the timing models' supply pins, the checklist,
# the rail stage
step checks sh -c "make place && tests/flow/checks/run.sh && tests/flow/clock_report_bad.sh && tests/flow/gds_check/gds_test.sh && tests/flow/gds_check/pinout_test.sh && tests/flow/ir_map_test.sh && tests/flow/congestion_map_test.sh && tests/flow/supply_em_test.sh && tests/flow/liberty_pg_test.sh && tests/flow/checklist_test.sh && tests/flow/rail_trim_test.sh"

# constraints and taps of the placed database in every mode and corner
step early signoff run signoff/fde_chip.toml --early build/flow/3_2_scan.odb \
    --out build/ci/early

if [ "$failed" -gt 0 ]; then
    echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
