#!/usr/bin/env bash
# flow/checks/supply_em.py on its test inputs: the good pair passes with its
# known worst wire and via, each bad input fails with its own reason.
set -u
cd "$(dirname "$0")/../.."
work=build/supply_em_test
lef=tests/cases/supply_em_tech.lef
cases=tests/cases
mkdir -p "$work"
failed=0

# Step 1: the good pair. Its worst wire is a met2 segment that runs from a
# 2.0 um strap into a 1.0 um pin, 1.55 mA of 2.5 mA, 62.00%. Its met1
# segments take the 0.4 um rail over the 0.2 um pin inside it, 25.00% at
# worst. Its via1 carries two segments, 0.62 mA over 4 cuts of 0.5 mA, 31.00%.
good_log=$work/good.log
if python3 flow/checks/supply_em.py "$lef" $cases/supply_em_good.csv $cases/supply_em_good.geometry.csv \
    > "$good_log" 2>&1 \
    && grep -q "SUPPLY_EM PASS: worst 62.00% of the DC limit" "$good_log" \
    && grep -q "^met2 .* 62\.00  supply_em_good.csv line 6," "$good_log" \
    && grep -q "^met1 .* 25\.00  supply_em_good.csv line 3," "$good_log" \
    && grep -q "^via1 .* 4 cuts .* 31\.00  supply_em_good.csv line 4 and 1 more," "$good_log"; then
  echo "pass: supply_em: good pair passes at 62.00% on met2"
else
  echo "FAIL: supply_em: good pair, see $good_log"
  failed=1
fi

# Step 1b: the good pair at 1.1 times its currents: met2 carries 68.20%
scaled_log=$work/scaled.log
if python3 flow/checks/supply_em.py --scale 1.1 "$lef" $cases/supply_em_good.csv $cases/supply_em_good.geometry.csv \
    > "$scaled_log" 2>&1 \
    && grep -q "^Currents scaled by 1.1$" "$scaled_log" \
    && grep -q "SUPPLY_EM PASS: worst 68.20% of the DC limit" "$scaled_log"; then
  echo "pass: supply_em: good pair at 1.1 times its currents passes at 68.20%"
else
  echo "FAIL: supply_em: good pair at 1.1 times its currents, see $scaled_log"
  failed=1
fi

# Step 2: bad inputs, each with the reason it must give
expect_fail() {
  local name=$1 reason=$2
  shift 2
  # a leading --scale FACTOR goes ahead of the LEF, as the usage wants it
  local options=()
  if [ "${1:-}" = "--scale" ]; then
    options=(--scale "$2")
    shift 2
  fi
  if python3 flow/checks/supply_em.py "${options[@]}" "$lef" "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL: supply_em: $name passed"
    failed=1
  elif grep -q "SUPPLY_EM FAIL: .*$reason" "$work/$name.log"; then
    echo "pass: supply_em: $name fails: $reason"
  else
    echo "FAIL: supply_em: $name failed without '$reason', see $work/$name.log"
    failed=1
  fi
}
pair() {
  echo "$cases/supply_em_$1.csv $cases/supply_em_$1.geometry.csv"
}
expect_fail over "worst 75.00% of the DC limit exceeds 70%" $(pair over)
expect_fail bad_line "line 3 does not parse" $(pair bad_line)
expect_fail empty "supply_em_empty.csv is empty" $(pair empty)
expect_fail no_limit "layer met3 has no DCCURRENTDENSITY" $(pair no_limit)
expect_fail no_shape "line 3: no shape of met1 .* holds the segment met1 (35.0000, 5.0000)" $(pair no_shape)
expect_fail no_via "line 3: no via1 via .* lies within reach of the segment met1 (30.0000, 5.0000)" $(pair no_via)
expect_fail bad_geometry "supply_em_bad_geometry.geometry.csv line 4 does not parse" \
  $cases/supply_em_good.csv $cases/supply_em_bad_geometry.geometry.csv
expect_fail missing "supply_em_missing.csv does not exist" \
  $(pair good) $cases/supply_em_missing.csv $cases/supply_em_good.geometry.csv
expect_fail missing_geometry "supply_em_missing.geometry.csv does not exist" \
  $cases/supply_em_good.csv $cases/supply_em_missing.geometry.csv
expect_fail no_geometry "usage: supply_em.py" $cases/supply_em_good.csv
# the good pair at 1.25 times its currents: 77.50% on met2
expect_fail scaled_over "worst 77.50% of the DC limit exceeds 70%" --scale 1.25 $(pair good)
expect_fail scale_text "--scale x is no number" --scale x $(pair good)
expect_fail scale_zero "--scale 0 is not positive" --scale 0 $(pair good)
exit $failed
