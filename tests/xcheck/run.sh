#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [--rtl-override FILE ...]
# An override replaces the design file of the same name, for one run.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/xcheck/run"
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ]; then
    exit 1
  fi
  exit 0
}

fail_setup() {
  echo "FAIL setup: $1"
  failed=$((failed + 1))
  finish
}

# options
overrides=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-override)
      [ $# -ge 2 ] || fail_setup "--rtl-override needs a file"
      [ -f "$2" ] || fail_setup "override $2 does not exist"
      overrides+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
      shift 2
      ;;
    *)
      fail_setup "unknown option $1"
      ;;
  esac
done

# tools and kit
command -v iverilog > /dev/null || fail_setup "iverilog is not on PATH"
command -v vvp > /dev/null || fail_setup "vvp is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail_setup "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
stim="$root/tests/cases/cp_edges.stim.memh"
[ -f "$stim" ] || fail_setup "stimulus $stim is missing"

# design files, in the order of design.json, with the overrides put in place
design_files=$(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
for name in design["macros"]:
    print("macro " + name)
' "$root/design.json") || fail_setup "design.json cannot be read"

sources=()
macros=()
used_overrides=0
while read -r first second; do
  if [ "$first" = "macro" ]; then
    macros+=("$second")
    continue
  fi
  source="$root/$first"
  for override in "${overrides[@]}"; do
    if [ "$(basename "$override")" = "$(basename "$first")" ]; then
      source="$override"
      used_overrides=$((used_overrides + 1))
      echo "INFO override: $first replaced by $override"
    fi
  done
  sources+=("$source")
done <<< "$design_files"
[ "$used_overrides" -eq "${#overrides[@]}" ] || fail_setup "an override names no file of design.json"

# kit models, read where they lie
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for macro in "${macros[@]}"; do
  kit_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail_setup "kit model $model is missing"
done

# compile
# FUNCTIONAL selects the SRAM model without timing checks, whose delayed
# signals Icarus leaves undriven. Icarus 13 takes no concurrent assertion;
# -gsupported-assertions drops those and keeps any immediate one.
rm -rf "$build"
mkdir -p "$build"
compile_log="$build/compile.log"
if iverilog -g2012 -gsupported-assertions -DFUNCTIONAL \
    -s xcheck_tb -o "$build/xcheck.vvp" \
    "$here/xcheck_tb.sv" "${sources[@]}" "${kit_models[@]}" > "$compile_log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS compile: ${#sources[@]} design files and ${#kit_models[@]} kit models"
  echo "INFO compile: $(grep -c 'sorry' "$compile_log") notes of Icarus limits, see $compile_log"
else
  grep -v -e 'sorry' -e 'warning' "$compile_log" | head -20
  echo "FAIL compile: see $compile_log"
  failed=$((failed + 1))
  finish
fi

# runs
# func covers the first two blocks of the case to their frames, bist the whole
# March C-, scan a stretch of capture mode. The time limits, in seconds, keep
# the whole check under 5 minutes; the runs take about 35 s, 1 s and 2 s.
run_mode() {
  local mode=$1
  local cycles=$2
  local limit=$3
  local log="$build/$mode.log"
  local summary
  local run_passed
  local run_failed
  timeout "$limit" vvp -n "$build/xcheck.vvp" +mode="$mode" +cycles="$cycles" +stim="$stim" \
    +frames="$build/${mode}_frames.txt" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO)' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $mode: the simulation ended with status $status and no summary, see $log"
    failed=$((failed + 1))
    return
  fi
  run_passed=${summary%% passed*}
  run_failed=${summary#*passed, }
  run_failed=${run_failed%% failed}
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
}

run_mode func 100000 180
run_mode bist 6000 45
run_mode scan 6000 45

finish
