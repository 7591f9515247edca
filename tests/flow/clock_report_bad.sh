#!/usr/bin/env bash
# Bad-input test of flow/clock_report.tcl: on the placed database, which has
# no clock tree, the report must stop for that reason.
# usage: tests/flow/clock_report_bad.sh [FLOW_OUT], build/flow unless given
set -u
cd "$(dirname "$0")/../.."
flow_out=${1:-build/flow}
log=build/ci/clock_report_bad.log
mkdir -p build/ci

env FLOW_OUT="$flow_out" FLOW_INPUT=3_place.odb CORNER=slow PARASITICS=placement \
  REPORT=build/ci/clock_report_bad.rpt SIGNOFF_MODE=func \
  openroad -exit -no_splash -threads 2 flow/clock_report.tcl > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "no clock tree buffers" "$log"; then
  echo "pass: clock_report fails on a database with no clock tree"
  exit 0
fi
echo "FAIL: clock_report exit $status on a database with no clock tree, see $log"
exit 1
