#!/usr/bin/env bash
# flow/ir_map.py on its test inputs: the good file gives a picture and the
# worst drop, each bad file fails with its own reason.
set -u
cd "$(dirname "$0")/../.."
work=build/ir_map_test
mkdir -p "$work"
failed=0

# Step 1: the good file, whose worst VDD drop is 1.2 V - 1.190 V = 10.00 mV
if python3 flow/ir_map.py tests/cases/ir_map_good.csv 1.2 POWER "$work/good.png" > "$work/good.log" 2>&1 \
    && grep -q "worst drop 10.00 mV" "$work/good.log" && [ -s "$work/good.png" ]; then
  echo "pass: ir_map: good file gives the picture and a 10.00 mV drop"
else
  echo "FAIL: ir_map: good file, see $work/good.log"
  failed=1
fi

# Step 2: bad files, each with the reason it must give
expect_fail() {
  local name=$1 reason=$2
  if python3 flow/ir_map.py "tests/cases/ir_map_$name.csv" 1.2 POWER "$work/$name.png" > "$work/$name.log" 2>&1; then
    echo "FAIL: ir_map: $name passed"
    failed=1
  elif grep -q "$reason" "$work/$name.log"; then
    echo "pass: ir_map: $name fails: $reason"
  else
    echo "FAIL: ir_map: $name failed without '$reason', see $work/$name.log"
    failed=1
  fi
}
expect_fail no_column "has no column 'X location'"
expect_fail bad_row "line 2 does not parse"
expect_fail empty "has no rows"
exit $failed
