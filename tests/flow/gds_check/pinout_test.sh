#!/bin/bash
# The pinout generator on the placed database, then on a copy with one pad
# taken out, where it must fail: 56 pads, and port core_clk without a pad.
# Run from the repository root: tests/flow/gds_check/pinout_test.sh [database]
set -u
cd "$(dirname "$0")/../../.."
database=${1:-build/flow/3_place.odb}
work=build/gds_dev/tests
mkdir -p "$work"
OPENROAD_PYTHON="openroad -python -exit -no_splash -threads 4"
failed=0

expect() {
    if [ "$1" = yes ]; then
        echo "pass: $2"
    else
        echo "FAIL: $2"
        failed=1
    fi
}

# step 1: the good database gives 57 rows
$OPENROAD_PYTHON flow/pinout.py "$database" "$work/pinout_good.rst" > "$work/pinout_good.log" 2>&1
status=$?
rows=$(grep -c '^   \* - ``' "$work/pinout_good.rst" 2>/dev/null)
[ "$status" -eq 0 ] && [ "$rows" = 57 ] && result=yes || result=no
expect $result "pinout of $database: exit $status, ${rows:-0} pad rows of 57"

# step 2: one pad taken out: the generator exits non-zero and writes nothing
$OPENROAD_PYTHON tests/flow/gds_check/remove_pad.py "$database" "$work/one_pad_less.odb" \
    u_pad_w_core_clk > "$work/remove_pad.log" 2>&1
expect "$([ $? -eq 0 ] && echo yes || echo no)" "copy with pad u_pad_w_core_clk taken out"
rm -f "$work/pinout_bad.rst"
$OPENROAD_PYTHON flow/pinout.py "$work/one_pad_less.odb" "$work/pinout_bad.rst" > "$work/pinout_bad.log" 2>&1
status=$?
[ "$status" -ne 0 ] && result=yes || result=no
expect $result "pinout of the copy fails (exit $status)"
grep -q "FAIL: 56 signal and supply pads of 57" "$work/pinout_bad.log" && result=yes || result=no
expect $result "the copy's pad count 56 is reported"
grep -q "FAIL: 41 ports, each on a pad (core_clk)" "$work/pinout_bad.log" && result=yes || result=no
expect $result "the copy's port core_clk without a pad is reported"
[ ! -e "$work/pinout_bad.rst" ] && result=yes || result=no
expect $result "no table written for the copy"

[ "$failed" -eq 0 ] && echo "pinout_test: passed" || echo "pinout_test: FAILED"
exit $failed
