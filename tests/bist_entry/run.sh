#!/usr/bin/env bash
# BIST entry on fde_chip while a block is processed or a frame goes out
# (the interface chapter, Memory BIST), at LANES = 2 and LANES = 3.
#   tests/bist_entry/run.sh [RTL_FOLDER]
# RTL_FOLDER holds the RTL files that design.json lists; it defaults to the
# repository's rtl/. Case frame raises bist_mode at 16 points while the first
# block's 384-word frame goes out; case phases raises it at 41 points from 2
# to 35,962 cycles after the second block's acceptance. A run passes only
# with a PASS verdict from the bench, exit code 0 and no simulator error.
# Ends non-zero unless every run passes.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_dir=${1:-$root/rtl}
jobs=4
run_timeout_s=300
lane_counts=(2 3)

fail_setup() {
  echo "FAIL bist_entry: $1"
  exit 1
}

# Step 1: tools, kit models and RTL folder
for tool in verilator jq timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail_setup "$tool is not installed"
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  fail_setup "PDK_ROOT must point at the kit"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    fail_setup "kit model $model does not exist"
  fi
done
if [ ! -d "$rtl_dir" ]; then
  fail_setup "RTL folder $rtl_dir does not exist"
fi
rtl_dir=$(cd "$rtl_dir" && pwd)

# Step 2: the RTL files of design.json, taken from the RTL folder
rtl_files=()
while read -r listed; do
  file=$rtl_dir/$(basename "$listed")
  if [ ! -f "$file" ]; then
    fail_setup "RTL file $file does not exist"
  fi
  rtl_files+=("$file")
done < <(jq -r '.files[]' "$root/design.json")
if [ ${#rtl_files[@]} -eq 0 ]; then
  fail_setup "design.json lists no RTL file"
fi

# one output folder per RTL folder, so that runs on two RTL versions keep their logs
if [ "$rtl_dir" = "$root/rtl" ]; then
  label=rtl
else
  label=other_$(echo "$rtl_dir" | cksum | cut -d ' ' -f 1)
fi
out=$root/build/bist_entry/$label
rm -rf "$out"
mkdir -p "$out/runs"
echo "INFO bist_entry: RTL from $rtl_dir, outputs in $out"
start_s=$SECONDS

# Step 3: one simulator per lane count
compile() {
  local lanes=$1
  local dir=$out/lanes$lanes
  if ! verilator --binary --timing --assert -j "$jobs" --threads 1 \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_bist_entry -GLANES="$lanes" -Mdir "$dir" \
      +incdir+"$root/tests/common" \
      "${rtl_files[@]}" "${kit_models[@]}" "$here/tb_bist_entry.sv" \
      > "$out/compile_lanes$lanes.log" 2>&1; then
    grep '^%Error' "$out/compile_lanes$lanes.log" | head -20
    fail_setup "compile at LANES = $lanes, see $out/compile_lanes$lanes.log"
  fi
}
for lanes in "${lane_counts[@]}"; do
  compile "$lanes"
done
echo "INFO bist_entry: compiled in $((SECONDS - start_s)) s"

# Step 4: entry points. Steps of 99 and 899 cycles move each entry to another
# place in the 4-cycle sym_clk period.
runs=()
for lanes in "${lane_counts[@]}"; do
  for i in $(seq 0 15); do
    runs+=("$lanes frame $((40000 + 99 * i))")
  done
  for i in $(seq 0 40); do
    runs+=("$lanes phases $((2 + 899 * i))")
  done
done

# Step 5: the runs, at most $jobs at a time
run_one() {
  local lanes=$1
  local case_name=$2
  local entry=$3
  local name=$out/runs/lanes${lanes}_${case_name}_$entry
  timeout "$run_timeout_s" "$out/lanes$lanes/Vtb_bist_entry" +case="$case_name" +entry="$entry" \
    > "$name.log" 2>&1
  echo $? > "$name.rc"
}
sim_start_s=$SECONDS
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one $run &
done
wait
echo "INFO bist_entry: ${#runs[@]} runs in $((SECONDS - sim_start_s)) s at $jobs in parallel"

# Step 6: the verdict of each run
passed=0
failed=0
low_min=""
low_max=""
frame_low_min=""
frame_low_max=""
declare -A phases_entered

# The simulator stops at a failed assertion and prints its time, which the
# RTL's timescale rounds to 1 ns; the bench's core_clk has edge 1 at 1,001 ps
# and a period of 8,695 ps, so the time still names one edge.
core_first_edge_ps=1001
core_period_ps=8695
assertion_edge() {
  local log=$1
  local entry_line=$2
  local time_ps
  local rise_edge
  local edge
  time_ps=$(sed -n 's/^\[\([0-9][0-9]*\)\] %Error: .*Assertion failed.*/\1/p' "$log" | head -1)
  rise_edge=$(echo "$entry_line" | sed -n 's/.* after core_clk edge \([0-9][0-9]*\):.*/\1/p')
  if [ -z "$time_ps" ] || [ -z "$rise_edge" ]; then
    return
  fi
  edge=$(( (time_ps - core_first_edge_ps + core_period_ps / 2) / core_period_ps + 1 ))
  echo " at edge $((edge - rise_edge)) after the rise of bist_mode"
}

# keeps the earliest and the latest value of a figure
widen() {
  local -n earliest=$1
  local -n latest=$2
  local value=$3
  if [ -z "$earliest" ] || [ "$value" -lt "$earliest" ]; then
    earliest=$value
  fi
  if [ -z "$latest" ] || [ "$value" -gt "$latest" ]; then
    latest=$value
  fi
}

judge() {
  local lanes=$1
  local case_name=$2
  local entry=$3
  local name=$out/runs/lanes${lanes}_${case_name}_$entry
  local log=$name.log
  local tag="lanes $lanes case $case_name entry $entry"
  local rc
  local verdicts
  local entry_line
  local low
  local frame_on
  local phase
  local key

  rc=$(cat "$name.rc" 2>/dev/null || echo missing)
  verdicts=$(grep -cE '^(PASS|FAIL) tb_bist_entry' "$log" || true)
  entry_line=$(grep -m1 '^ENTRY ' "$log" || true)
  low=$(sed -n 's/^FIGURE low_from_edge \([0-9][0-9]*\)$/\1/p' "$log")

  # the figure counts from any run that reached it, also a failing one
  if [ -n "$low" ]; then
    widen low_min low_max "$low"
    frame_on=$(echo "$entry_line" | sed -n 's/.*sym_valid \([01]\)$/\1/p')
    if [ "$frame_on" = 1 ]; then
      widen frame_low_min frame_low_max "$low"
    fi
  fi
  if [ -n "$entry_line" ]; then
    phase=$(echo "$entry_line" | sed -n 's/.*phase \(PH_[A-Z_]*\),.*/\1/p')
    key="$lanes $case_name $phase"
    phases_entered[$key]=$(( ${phases_entered[$key]:-0} + 1 ))
  fi

  if [ "$rc" = 0 ] && [ "$verdicts" = 1 ] && grep -q '^PASS tb_bist_entry' "$log" \
      && ! grep -qE '^FAIL|%Error' "$log" && [ -n "$low" ] && [ -n "$entry_line" ]; then
    echo "PASS $tag: symbol outputs low from edge $low, ${entry_line#*: }"
    passed=$((passed + 1))
    return
  fi
  failed=$((failed + 1))
  if grep -q 'Assertion failed' "$log"; then
    echo "FAIL $tag: RTL assertion$(assertion_edge "$log" "$entry_line"), $(grep -m1 'Assertion failed' "$log")"
  elif [ "$rc" = 124 ]; then
    echo "FAIL $tag: time-out after $run_timeout_s s"
  elif [ "$verdicts" != 1 ]; then
    echo "FAIL $tag: exit code $rc and $verdicts verdict lines, see $log"
  else
    echo "FAIL $tag: exit code $rc, $(grep -m1 '^FAIL' "$log")"
  fi
  grep '^FAIL at' "$log" | head -3 | sed 's/^/  /'
}

for run in "${runs[@]}"; do
  judge $run
done

# Step 7: the phases sweep must enter every phase of a block without a clear,
# and every frame entry must find a frame on the wire
coverage_failed=0
for lanes in "${lane_counts[@]}"; do
  counts=""
  for phase in PH_IDLE PH_FFT_RX PH_MMSE PH_IFFT PH_SLICE PH_FFT_DEC PH_UPDATE; do
    count=${phases_entered["$lanes phases $phase"]:-0}
    counts="$counts $phase $count"
    if [ "$count" -eq 0 ]; then
      echo "FAIL lanes $lanes: no phases entry lies in $phase"
      coverage_failed=1
    fi
  done
  echo "INFO lanes $lanes, phases entries by phase:$counts"
done
for log in "$out"/runs/lanes*_frame_*.log; do
  if ! grep -q '^ENTRY .*sym_valid 1$' "$log"; then
    echo "FAIL $(basename "$log" .log): no frame on the wire at the rise of bist_mode"
    coverage_failed=1
  fi
done

# Step 8: figures and verdict
echo "FIGURE low_from_edge over all runs: earliest ${low_min:-none}, latest ${low_max:-none}"
echo "FIGURE low_from_edge with a frame on the wire: earliest ${frame_low_min:-none}, latest ${frame_low_max:-none}"
echo "INFO bist_entry: $passed passed, $failed failed, $((SECONDS - start_s)) s in all"
if [ "$failed" -ne 0 ] || [ "$passed" -ne ${#runs[@]} ] || [ "$coverage_failed" -ne 0 ] \
    || [ -z "$low_min" ]; then
  echo "FAIL bist_entry"
  exit 1
fi
echo "PASS bist_entry"
