#!/usr/bin/env bash
# flow/congestion_map.py on its test inputs, over the placed database of
# `make place`: a report with entries and an empty report (a route with no
# overflow) give a picture and the total; a missing report, an entry that
# does not parse and text without entries fail.
set -u
cd "$(dirname "$0")/../.."
db=${FLOW_OUT:-build/flow}/3_place.odb
work=build/congestion_map_test
mkdir -p "$work"
failed=0
if [ ! -f "$db" ]; then
  echo "FAIL: congestion_map: no database $db; run make place first"
  exit 1
fi
map() {
  openroad -python -exit -no_splash -threads 1 flow/congestion_map.py "$db" "$1" "$2"
}

# Step 1: good inputs, each with the total it must print
expect_pass() {
  local name=$1 line=$2
  if map "tests/cases/congestion_$name.rpt" "$work/$name.png" > "$work/$name.log" 2>&1 \
      && grep -q "$line" "$work/$name.log" && [ -s "$work/$name.png" ]; then
    echo "pass: congestion_map: $name gives '$line'"
  else
    echo "FAIL: congestion_map: $name, see $work/$name.log"
    failed=1
  fi
}
expect_pass good "CONGESTION 2 congested gcells, total overflow 3"
expect_pass empty "CONGESTION 0 congested gcells, total overflow 0"

# Step 2: bad inputs, each with the reason it must give
expect_fail() {
  local name=$1 report=$2 reason=$3
  if map "$report" "$work/$name.png" > "$work/$name.log" 2>&1; then
    echo "FAIL: congestion_map: $name passed"
    failed=1
  elif grep -q "$reason" "$work/$name.log"; then
    echo "pass: congestion_map: $name fails: $reason"
  else
    echo "FAIL: congestion_map: $name failed without '$reason', see $work/$name.log"
    failed=1
  fi
}
expect_fail missing tests/cases/congestion_missing.rpt "No such file"
expect_fail bad_entry tests/cases/congestion_bad_entry.rpt "parsed 1 of 2 entries"
expect_fail no_entries tests/cases/congestion_no_entries.rpt "the report has text but no entries"
exit $failed
