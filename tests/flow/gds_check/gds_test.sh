#!/bin/bash
# Checks of the GDS stage on a 200 um test die, each seen to pass on a good
# input and to fail on a bad one:
#   good die: stream and seal ring pass, 3 vias of 3
#   undefined via: the reader drops it with a warning; the via count fails
#   port without a pin shape: no label; the port check fails
#   oblong die: the seal ring check fails
#   good die with fill: two cells cannot reach the kit's densities; the
#     density check fails
#   fill patterns: kit values pass, a bad spacing and a bad width fail
#   DRC comparison: an added marker and a missing run fail
# Run from anywhere: tests/flow/gds_check/gds_test.sh
set -u
cd "$(dirname "$0")/../../.."
work=build/gds_dev/tests
mkdir -p "$work"
failed=0

expect() {
    if [ "$1" = yes ]; then
        echo "pass: $2"
    else
        echo "FAIL: $2"
        failed=1
    fi
}

# one run of the stage on a test case; sets status and log
run_case() {
    local case=$1 steps=$2
    tests/flow/gds_check/small_def.sh "$case" > "$work/small_$case.def"
    log="$work/small_${case}_$steps.log"
    klayout -zz -r flow/gds.py -rd in_def="$work/small_$case.def" \
        -rd out_gds="$work/small_${case}_$steps.gds" -rd steps="$steps" > "$log" 2>&1
    status=$?
}

# step 1: the good die streams with its seal ring
run_case good stream,seal
[ "$status" -eq 0 ] && grep -q "pass: 3 vias in the GDS of 3 in the DEF" "$log" \
    && [ -e "$work/small_good_stream,seal.gds" ] && result=yes || result=no
expect $result "good die: exit $status, 3 vias of 3, GDS written"

# step 2: bad inputs, each failing its own check and leaving no GDS
check_bad() {
    local case=$1 steps=$2 message=$3
    run_case "$case" "$steps"
    [ "$status" -ne 0 ] && grep -qF "FAIL: $message" "$log" \
        && [ ! -e "$work/small_${case}_$steps.gds" ] && result=yes || result=no
    expect $result "$case: exit $status, '$message' reported, no GDS"
}
check_bad undefined_via stream "2 vias in the GDS of 3 in the DEF"
check_bad unlabelled_port stream "1 ports labelled on datatype 25 (1 without)"
check_bad oblong_die stream,seal "square die, 200.000 x 180.000 um"
check_bad good stream,seal,fill "Activ global density"

# step 3: the fill patterns against the kit's filler rules
klayout -zz -r tests/flow/gds_check/fill_patterns_test.py > "$work/fill_patterns_test.log" 2>&1
status=$?
[ "$status" -eq 0 ] && result=yes || result=no
expect $result "fill patterns test: exit $status (see $work/fill_patterns_test.log)"

# step 4: the DRC comparison, on two hand-made result databases: the same
# marker in both passes, one marker more fails, a run without results fails
lyrdb() {
    mkdir -p "$1"
    {
        echo '<?xml version="1.0" encoding="utf-8"?>'
        echo '<report-database><categories/><cells/><items>'
        shift
        for box in "$@"; do
            echo "<item><category>'M2.b'</category><cell>fde_chip</cell><values><value>box: ($box)</value></values></item>"
        done
        echo '</items></report-database>'
    } > "$1/test_metal2.lyrdb"
}
rm -rf "$work/drc_alone" "$work/drc_same" "$work/drc_more" "$work/drc_none"
lyrdb "$work/drc_alone" "0,0;100,100"
lyrdb "$work/drc_same" "0,0;100,100"
lyrdb "$work/drc_more" "0,0;100,100" "500,0;600,100"
mkdir -p "$work/drc_none"
python3 tests/flow/gds_check/drc_compare.py "$work/drc_alone" "$work/drc_same" > "$work/drc_compare_same.log" 2>&1
[ $? -eq 0 ] && result=yes || result=no
expect $result "DRC comparison: no marker added passes"
python3 tests/flow/gds_check/drc_compare.py "$work/drc_alone" "$work/drc_more" > "$work/drc_compare_more.log" 2>&1
[ $? -ne 0 ] && grep -q "FAIL: 1 markers added" "$work/drc_compare_more.log" && result=yes || result=no
expect $result "DRC comparison: one marker added fails"
python3 tests/flow/gds_check/drc_compare.py "$work/drc_alone" "$work/drc_none" > "$work/drc_compare_none.log" 2>&1
[ $? -ne 0 ] && grep -q "FAIL: no result database" "$work/drc_compare_none.log" && result=yes || result=no
expect $result "DRC comparison: a run without results fails"

[ "$failed" -eq 0 ] && echo "gds_test: passed" || echo "gds_test: FAILED"
exit $failed
