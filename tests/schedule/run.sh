#!/usr/bin/env bash
# Schedule of fde_chip at LANES = 2 and LANES = 3, measured at the status
# pins in a zero-delay simulation: the MMSE phase (cycles bist_fail is high)
# and the block (cycles bist_done is high) of a block at U = 2 without a
# clear, a block at U = 3 with a clear and a block at U = 3 without one.
#   tests/schedule/run.sh [FIGURES_FILE]
# The measured figures must equal the table below, or the table in
# FIGURES_FILE when one is given, with the same columns. Ends non-zero when a
# figure differs, is missing or cannot be measured.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/schedule3
jobs=4
run_timeout_s=300
lane_counts=(2 3)

# Step 1: the expected figures, in cycles of core_clk. The model chapter,
# Schedule, counts its phases from the architecture's structure; this table
# holds the design's own figures, so that a change of its schedule fails here.
# columns: lanes block users clear mmse_cycles block_cycles
expected_table() {
  cat <<'TABLE'
2 0 2 0 9275 32622
2 1 3 1 9275 33134
2 2 3 0 9275 32622
3 0 2 0 9275 30565
3 1 3 1 9275 31077
3 2 3 0 9275 30565
TABLE
}

fail_setup() {
  echo "FAIL schedule: $1"
  exit 1
}

if [ $# -gt 1 ]; then
  fail_setup "usage: tests/schedule/run.sh [FIGURES_FILE]"
fi
expected=$(expected_table)
if [ $# -eq 1 ]; then
  if [ ! -f "$1" ]; then
    fail_setup "figures file $1 does not exist"
  fi
  expected=$(grep -v '^#' "$1")
fi

# Step 2: tools, kit models and RTL files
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
rtl_files=()
while read -r listed; do
  if [ ! -f "$root/$listed" ]; then
    fail_setup "RTL file $root/$listed does not exist"
  fi
  rtl_files+=("$root/$listed")
done < <(jq -r '.files[]' "$root/design.json")
if [ ${#rtl_files[@]} -eq 0 ]; then
  fail_setup "design.json lists no RTL file"
fi
rm -rf "$out"
mkdir -p "$out"
start_s=$SECONDS

# Step 3: one simulator per lane count
for lanes in "${lane_counts[@]}"; do
  if ! verilator --binary --timing --assert -j "$jobs" --threads 1 \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_schedule -GLANES="$lanes" -Mdir "$out/lanes$lanes" \
      +incdir+"$root/tests/common" \
      "${rtl_files[@]}" "${kit_models[@]}" "$here/tb_schedule.sv" \
      > "$out/compile_lanes$lanes.log" 2>&1; then
    grep '^%Error' "$out/compile_lanes$lanes.log" | head -20
    fail_setup "compile at LANES = $lanes, see $out/compile_lanes$lanes.log"
  fi
done
echo "INFO schedule: compiled in $((SECONDS - start_s)) s"

# Step 4: both runs at once
sim_start_s=$SECONDS
for lanes in "${lane_counts[@]}"; do
  (
    timeout "$run_timeout_s" "$out/lanes$lanes/Vtb_schedule" > "$out/lanes$lanes.log" 2>&1
    echo $? > "$out/lanes$lanes.rc"
  ) &
done
wait
echo "INFO schedule: simulated in $((SECONDS - sim_start_s)) s"

# Step 5: the verdict of each run
status=0
for lanes in "${lane_counts[@]}"; do
  log=$out/lanes$lanes.log
  rc=$(cat "$out/lanes$lanes.rc" 2>/dev/null || echo missing)
  if [ "$rc" != 0 ] || ! grep -q "^PASS tb_schedule lanes $lanes\$" "$log" \
      || grep -qE '^FAIL|%Error' "$log"; then
    echo "FAIL schedule LANES = $lanes: exit code $rc, see $log"
    grep -E '^FAIL|%Error' "$log" | head -10 | sed 's/^/  /'
    status=1
  fi
done

# Step 6: measured figures against the expected table
printf '%-6s %-6s %-6s %-6s %12s %12s %s\n' lanes block users clear mmse_cycles block_cycles result
checked=0
while read -r lanes block users clear mmse_expected block_expected; do
  if [ -z "$lanes" ]; then
    continue
  fi
  line=$(grep "^FIGURE lanes $lanes block $block " "$out/lanes$lanes.log" 2>/dev/null || true)
  pattern='^FIGURE lanes [0-9]+ block [0-9]+ users ([0-9]+) clear ([01]) mmse_cycles ([0-9]+) block_cycles ([0-9]+)$'
  if [[ ! "$line" =~ $pattern ]]; then
    echo "FAIL schedule: no figures for LANES = $lanes, block $block"
    status=1
    continue
  fi
  users_measured=${BASH_REMATCH[1]}
  clear_measured=${BASH_REMATCH[2]}
  mmse_measured=${BASH_REMATCH[3]}
  block_measured=${BASH_REMATCH[4]}
  result=equal
  if [ "$users_measured" != "$users" ] || [ "$clear_measured" != "$clear" ] \
      || [ "$mmse_measured" != "$mmse_expected" ] || [ "$block_measured" != "$block_expected" ]; then
    result="differs from $users $clear $mmse_expected $block_expected"
    status=1
  fi
  printf '%-6s %-6s %-6s %-6s %12s %12s %s\n' "$lanes" "$block" "$users_measured" "$clear_measured" \
    "$mmse_measured" "$block_measured" "$result"
  checked=$((checked + 1))
done <<< "$expected"

# Step 7: every block of both runs must have been compared
if [ "$checked" -ne $((3 * ${#lane_counts[@]})) ]; then
  echo "FAIL schedule: $checked of $((3 * ${#lane_counts[@]})) rows compared"
  status=1
fi
echo "INFO schedule: $((SECONDS - start_s)) s in all"
if [ "$status" -ne 0 ]; then
  echo "FAIL schedule"
  exit 1
fi
echo "PASS schedule"
