#!/usr/bin/env bash
# Bad-input tests of flow/spares.py and of the utilization, decap-gap and
# spare-distance checks: each check must fail on a database with a known
# fault, for the reason that fault gives, and pass on the good database.
# usage: tests/flow/checks/run.sh [PLACED.odb], build/flow/3_place.odb unless given
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
placed=${1:-build/flow/3_place.odb}
work=build/checks_dev/run
python=(openroad -python -exit -no_splash -threads 4)
tcl=(openroad -exit -no_splash -threads 4)

passed=0
failed=0
failures=""

record() {
  local name=$1 verdict=$2 detail=$3
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "pass: $name: $detail"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL: $name: $detail, see $work/$name.log"
  fi
}

# A step that builds a database must exit 0 and write it.
make_db() {
  local name=$1 output=$2
  shift 2
  rm -f "$output"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ -s "$output" ]; then
    record "$name" pass "wrote $output"
  else
    record "$name" fail "exit $status, $output missing or empty"
  fi
}

# A good input must exit 0 and print the check's pass line.
expect_pass() {
  local name=$1 pass_line=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "$pass_line" "$work/$name.log"; then
    record "$name" pass "passes"
  else
    record "$name" fail "exit $status on a good input, or no '$pass_line'"
  fi
}

# A bad input must exit 1 for the fault's own reason; a crash or another
# reason is no detection.
expect_fail() {
  local name=$1 reason=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "$reason" "$work/$name.log"; then
    record "$name" pass "fails: $(grep -m1 "$reason" "$work/$name.log")"
  else
    record "$name" fail "exit $status on a bad input, or no '$reason'"
  fi
}

# Step 1: a private copy of the placed database
mkdir -p "$work"
if [ ! -s "$placed" ]; then
  echo "FAIL: no placed database $placed"
  echo "0 passed, 1 failed"
  exit 1
fi
cp "$placed" "$work/placed.odb"
bad=(tests/flow/checks/bad_inputs.py)

# Step 2: spare groups, their netlist, and their supplies after legalization
make_db spares "$work/spares.odb" "${python[@]}" flow/spares.py "$work/placed.odb" "$work/spares.odb"
expect_pass spare_netlist "SPARE_NETLIST pass" "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spares.odb"
make_db legalize "$work/spares_legal.odb" \
  env CHECKS_IN="$work/spares.odb" CHECKS_OUT="$work/spares_legal.odb" "${tcl[@]}" tests/flow/checks/legalize.tcl
expect_pass spare_netlist_legal "SPARE_NETLIST pass" \
  "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spares_legal.odb" --supplies
expect_fail spare_netlist_no_supplies "is on no net" \
  "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spares.odb" --supplies
for fault in spare-open-input spare-flop-dont-touch spare-tie-overload; do
  make_db "make_$fault" "$work/$fault.odb" "${python[@]}" "${bad[@]}" "$fault" "$work/spares.odb" "$work/$fault.odb"
done
expect_fail spare_netlist_open_input "is not tied low" \
  "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spare-open-input.odb"
expect_fail spare_netlist_flop_dont_touch "dont_touch is True" \
  "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spare-flop-dont-touch.odb"
expect_fail spare_netlist_tie_overload "drives 9 loads" \
  "${python[@]}" tests/flow/checks/spare_netlist.py "$work/spare-tie-overload.odb"
expect_fail spares_twice "already carry the prefix" \
  "${python[@]}" flow/spares.py "$work/spares.odb" "$work/spares_twice.odb"
make_db make_no_rows "$work/no_rows.odb" "${python[@]}" "${bad[@]}" no-rows "$work/placed.odb" "$work/no_rows.odb"
expect_fail spares_no_rows "the block has no rows" \
  "${python[@]}" flow/spares.py "$work/no_rows.odb" "$work/spares_no_rows.odb"

# Step 3: spare distance; the west pin channel between rx2 and rx3 loses its groups
expect_pass spare_distance "SPARE_DISTANCE pass" \
  "${python[@]}" flow/checks/spare_distance.py "$work/spares_legal.odb"
expect_fail spare_distance_no_spares "holds no spare cell" \
  "${python[@]}" flow/checks/spare_distance.py "$work/placed.odb"
make_db make_spares_removed "$work/spares_removed.odb" \
  "${python[@]}" "${bad[@]}" remove-spares "$work/spares_legal.odb" "$work/spares_removed.odb" 351 800 1146 910
expect_fail spare_distance_region "farther than 150 um" \
  "${python[@]}" flow/checks/spare_distance.py "$work/spares_removed.odb"
make_db make_unplaced "$work/unplaced.odb" "${python[@]}" "${bad[@]}" unplace-cells "$work/spares_legal.odb" "$work/unplaced.odb"
expect_fail spare_distance_unplaced "are not placed" \
  "${python[@]}" flow/checks/spare_distance.py "$work/unplaced.odb"

# Step 4: decap gaps; a hole of removed decap fails, and passes under a hard blockage
expect_fail decap_gaps_no_decap "empty gaps of 4 sites or more" \
  "${python[@]}" flow/checks/decap_gaps.py "$work/placed.odb"
make_db decap_fill "$work/decap.odb" \
  env CHECKS_IN="$work/placed.odb" CHECKS_OUT="$work/decap.odb" "${tcl[@]}" tests/flow/checks/decap_fill.tcl
expect_pass decap_gaps "DECAP_GAPS pass" "${python[@]}" flow/checks/decap_gaps.py "$work/decap.odb"
make_db make_decap_hole "$work/decap_hole.odb" \
  "${python[@]}" "${bad[@]}" remove-decap "$work/decap.odb" "$work/decap_hole.odb" 1500 1500 1520 1510
expect_fail decap_gaps_hole "empty gaps of 4 sites or more" \
  "${python[@]}" flow/checks/decap_gaps.py "$work/decap_hole.odb"
make_db make_decap_hole_blocked "$work/decap_hole_blocked.odb" \
  "${python[@]}" "${bad[@]}" hard-blockage "$work/decap_hole.odb" "$work/decap_hole_blocked.odb" 1496 1500 1524 1510
expect_pass decap_gaps_hole_blocked "DECAP_GAPS pass" \
  "${python[@]}" flow/checks/decap_gaps.py "$work/decap_hole_blocked.odb"
expect_fail decap_gaps_no_rows "the block has no rows" \
  "${python[@]}" flow/checks/decap_gaps.py "$work/no_rows.odb"

# Step 5: utilization
expect_pass utilization "UTILIZATION pass" \
  "${python[@]}" flow/checks/utilization.py "$work/placed.odb" --target 52 --max 60
expect_fail utilization_max "is above 40%" \
  "${python[@]}" flow/checks/utilization.py "$work/placed.odb" --max 40
make_db make_placed_unplaced "$work/placed_unplaced.odb" \
  "${python[@]}" "${bad[@]}" unplace-cells "$work/placed.odb" "$work/placed_unplaced.odb"
expect_fail utilization_unplaced "no placed standard cell" \
  "${python[@]}" flow/checks/utilization.py "$work/placed_unplaced.odb"
make_db make_no_core "$work/no_core.odb" "${python[@]}" "${bad[@]}" no-core "$work/placed.odb" "$work/no_core.odb"
expect_fail utilization_no_core "no core area" \
  "${python[@]}" flow/checks/utilization.py "$work/no_core.odb"

if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
