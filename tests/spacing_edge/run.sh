#!/usr/bin/env bash
# Discard threshold of fde_chip at the pins, at LANES = 2: the bench's
# spacing_edge run of the case pair tests/cases/spacing_edge.*.
#   tests/spacing_edge/run.sh [RTL_FOLDER]
# RTL_FOLDER holds the RTL files that design.json lists; it defaults to the
# repository's rtl/. Core_clk pauses put the last byte of sample packet 1
# 35,999 core cycles after that of packet 0, and the last byte of packet 2
# 35,998 core cycles after that of packet 1 (the architecture chapter,
# Spacing and errors: 36,000 cycles less the synchronizer's one cycle).
# Packet 1 must be processed without sym_err, packet 2 discarded with no
# frame, and packet 3 processed with sym_err. The sign-off bench list holds
# twelve runs, its most, so this run stands beside it.
# Passes only with the bench's BENCH PASS, exit code 0, no simulator error
# and exactly these three frames.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_dir=${1:-$root/rtl}
case_name=spacing_edge
jobs=4
run_timeout_s=300

fail() {
  echo "FAIL spacing_edge: $1"
  exit 1
}

# Step 1: tools, kit models, RTL folder and case pair
for tool in verilator jq timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool is not installed"
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  fail "PDK_ROOT must point at the kit"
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
    fail "kit model $model does not exist"
  fi
done
if [ ! -d "$rtl_dir" ]; then
  fail "RTL folder $rtl_dir does not exist"
fi
rtl_dir=$(cd "$rtl_dir" && pwd)
for suffix in stim exp; do
  if [ ! -f "$root/tests/cases/$case_name.$suffix.memh" ]; then
    fail "case file tests/cases/$case_name.$suffix.memh does not exist"
  fi
done

# Step 2: the RTL and bench files of design.json, the RTL from the RTL folder
rtl_files=()
while read -r listed; do
  file=$rtl_dir/$(basename "$listed")
  if [ ! -f "$file" ]; then
    fail "RTL file $file does not exist"
  fi
  rtl_files+=("$file")
done < <(jq -r '.files[]' "$root/design.json")
if [ ${#rtl_files[@]} -eq 0 ]; then
  fail "design.json lists no RTL file"
fi
bench_files=()
while read -r listed; do
  if [ ! -f "$root/$listed" ]; then
    fail "bench file $root/$listed does not exist"
  fi
  bench_files+=("$root/$listed")
done < <(jq -r '.bench.files[]' "$root/design.json")
bench_top=$(jq -r '.bench.top' "$root/design.json")
period_ns=$(jq -r '.clocks[0].period_ns' "$root/design.json")
if [ ${#bench_files[@]} -eq 0 ] || [ -z "$bench_top" ] || [ "$bench_top" = null ] \
    || [ -z "$period_ns" ] || [ "$period_ns" = null ]; then
  fail "design.json gives no bench file, bench top or core_clk period"
fi

# Step 3: build the bench, as the sign-off bench check does
if [ "$rtl_dir" = "$root/rtl" ]; then
  label=rtl
else
  label=other_$(echo "$rtl_dir" | cksum | cut -d ' ' -f 1)
fi
out=$root/build/spacing_edge/$label
rm -rf "$out"
mkdir -p "$out"
echo "INFO spacing_edge: RTL from $rtl_dir, outputs in $out"
start_s=$SECONDS
if ! verilator --binary --timing --assert -j "$jobs" --threads 1 \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench_top" -Mdir "$out/sim" -o sim \
    "${rtl_files[@]}" "${kit_models[@]}" "${bench_files[@]}" \
    > "$out/compile.log" 2>&1; then
  grep '^%Error' "$out/compile.log" | head -20
  fail "compile, see $out/compile.log"
fi
echo "INFO spacing_edge: compiled in $((SECONDS - start_s)) s"

# Step 4: the run, from the repository root as the sign-off bench runs it
log=$out/run.log
(cd "$root" && timeout "$run_timeout_s" "$out/sim/sim" +test="$case_name" \
  +cases="$root/tests/cases" +period_ns="$period_ns") > "$log" 2>&1
rc=$?

# Step 5: the verdict: the bench's own checks, then the frames at the pins
grep -E '^BENCH FAIL|%Error' "$log" | head -10 | sed 's/^/  /'
if [ "$rc" -ne 0 ]; then
  fail "the run ended with exit code $rc, see $log"
fi
if grep -qE '^BENCH FAIL|%Error' "$log"; then
  fail "the bench failed, see $log"
fi
if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  fail "the run's last line is not BENCH PASS, see $log"
fi
frames=$(sed -n 's/^bench: frame [0-9]*, sample packet \([0-9]*\), [0-9] users, sym_err \([01]\), latency \([0-9]*\)$/\1:\2:\3/p' "$log" \
  | tr '\n' ' ' | sed 's/ $//')
expected_frames="0:0:40000 1:0:40000 3:1:40000"
echo "INFO spacing_edge: frames (packet:sym_err:latency) $frames"
if [ "$frames" != "$expected_frames" ]; then
  fail "frames $frames, not $expected_frames"
fi
echo "PASS spacing_edge: packet 1 at 35,999 cycles processed, packet 2 at 35,998 cycles discarded, packet 3 marked"
