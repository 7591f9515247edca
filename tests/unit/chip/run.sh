#!/usr/bin/env bash
# usage: tests/unit/chip/run.sh [lint|slice|mbist|chip_bist ...], with no argument every bench runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/chip/unit"
kit="${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# kit models, read where they lie
stdcell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
io_models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# the kit's files are read as they are, so their own style warnings are waived
verilator_flags=(
  --binary --timing -j 4 --threads 1
  --timescale 1ns/1ps
  -Wall -Wno-fatal
  "$here/lint_waivers.vlt"
)

compile_bench() {
  local bench=$1
  local variant=$2
  shift 2
  local dir="$build/$variant"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator "${verilator_flags[@]}" --top-module "$bench" -Mdir "$dir" "$@" > "$dir/compile.log" 2>&1; then
    grep '^%Error' "$dir/compile.log" | head -20
    echo "FAIL $variant: compile, see $dir/compile.log"
    return 1
  fi
  # warnings in the files of this area fail the bench; those of other units are counted
  local own='(rtl/fde_(sync|clock_gate|reset_sync|clock_mux|sram_slice|mbist|core|chip)\.sv|tests/unit/chip/)'
  if grep '^%Warning' "$dir/compile.log" | grep -Eq "$own"; then
    grep '^%Warning' "$dir/compile.log" | grep -E "$own"
    echo "FAIL $variant: warnings"
    return 1
  fi
  local others
  others=$(grep -c '^%Warning' "$dir/compile.log" || true)
  if [ "$others" -gt 0 ]; then
    echo "INFO $variant: $others warnings in other units' files, see $dir/compile.log"
  fi
}

run_bench() {
  local bench=$1
  local variant=$2
  local run=$3
  shift 3
  local log="$build/$variant/$run.log"
  "$build/$variant/V$bench" "$@" > "$log" 2>&1 || true
  grep -E '^(PASS|FAIL|INFO)' "$log" || true
  grep -q "^PASS $bench" "$log" && ! grep -q '^FAIL' "$log"
}

# step: slice latency, masks, scan bypass and bist compare on the kit's memory model
bench_slice() {
  compile_bench tb_slice slice \
    "$root/rtl/fde_pkg.sv" \
    "$root/rtl/fde_clock_gate.sv" \
    "$root/rtl/fde_sram_slice.sv" \
    "${stdcell_models[@]}" "${sram_models[@]}" \
    "$here/tb_slice.sv" || return 1
  run_bench tb_slice slice good
}

# step: march c- passes on the kit's model, passes on the own model, and fails on one stuck bit
bench_mbist() {
  local sources=(
    "$root/rtl/fde_pkg.sv"
    "$root/rtl/fde_clock_gate.sv"
    "$root/rtl/fde_sram_slice.sv"
    "$root/rtl/fde_mbist.sv"
    "${stdcell_models[@]}"
    "$here/tb_mbist.sv"
  )
  compile_bench tb_mbist mbist_kit "${sources[@]}" "${sram_models[@]}" || return 1
  run_bench tb_mbist mbist_kit pass || return 1
  compile_bench tb_mbist mbist_fault "${sources[@]}" "$here/fault_sram_model.sv" || return 1
  run_bench tb_mbist mbist_fault pass || return 1
  run_bench tb_mbist mbist_fault stuck_bit \
    +fault_macro=gen_slice[7].u_slice.u_macro +expect_fail=1 +expect_errors=080 || return 1
  # the fault shows only in the very last read, so the drain before bist_done is covered
  run_bench tb_mbist mbist_fault last_read \
    +fault_macro=gen_slice[11].u_slice.u_macro +fault_address=511 +fault_after=5119 \
    +expect_fail=1 +expect_errors=800
}

# step: bist through the pads of fde_chip, passing on the kit's model and failing on one stuck bit
bench_chip_bist() {
  local sources=(
    "$root/rtl/fde_pkg.sv"
    $(ls "$root"/rtl/*.sv | grep -v '/fde_pkg.sv$')
    "${stdcell_models[@]}"
    "${io_models[@]}"
    "$here/tb_chip_bist.sv"
  )
  compile_bench tb_chip_bist chip_bist_kit "${sources[@]}" "${sram_models[@]}" || return 1
  run_bench tb_chip_bist chip_bist_kit pass || return 1
  compile_bench tb_chip_bist chip_bist_fault "${sources[@]}" "$here/fault_sram_model.sv" || return 1
  run_bench tb_chip_bist chip_bist_fault stuck_bit \
    +fault_macro=u_core.u_sram_ch3.u_macro +expect_fail=1
}

# step: verilator lint of fde_chip at both lane counts
lint_verilator() {
  local lanes=$1
  local log="$build/lint_verilator_lanes$lanes.log"
  local own='(rtl/fde_(sync|clock_gate|reset_sync|clock_mux|sram_slice|mbist|core|chip)\.sv)'
  mkdir -p "$build"
  if ! verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps "$here/lint_waivers.vlt" \
      --top-module fde_chip -GLANES="$lanes" \
      "$root/rtl/fde_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/fde_pkg.sv$') \
      "${stdcell_models[@]}" "${sram_models[@]}" "${io_models[@]}" > "$log" 2>&1; then
    grep '^%Error' "$log" | head -20
    echo "FAIL lint_verilator LANES=$lanes: errors, see $log"
    return 1
  fi
  if grep '^%Warning' "$log" | grep -Eq "$own"; then
    grep '^%Warning' "$log" | grep -E "$own"
    echo "FAIL lint_verilator LANES=$lanes: warnings in this area's files"
    return 1
  fi
  echo "INFO lint_verilator LANES=$lanes: $(grep -c '^%Warning' "$log" || true) warnings in other units' files, see $log"
}

# step: yosys read_slang of fde_chip against the kit's liberty views, and of each unit of this area alone
lint_yosys() {
  local top=$1
  shift
  local sources=("$@")
  local log="$build/lint_yosys_$top.log"
  local script="$build/lint_yosys_$top.ys"
  local lib="$kit"
  {
    echo "read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    echo "read_liberty -lib $lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    echo "read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
    echo "read_slang --top $top ${sources[*]}"
    echo "hierarchy -check -top $top"
    echo "stat"
  } > "$script"
  if ! yosys -q -l "$log" "$script" > /dev/null 2>&1; then
    grep -iE 'error' "$log" | head -10
    echo "FAIL lint_yosys $top, see $log"
    return 1
  fi
  echo "INFO lint_yosys $top: elaborated"
}

bench_lint() {
  local status=0
  lint_verilator 2 || status=1
  lint_verilator 3 || status=1
  local units=(fde_sync fde_clock_gate fde_reset_sync fde_clock_mux fde_sram_slice fde_mbist)
  local unit_sources=("$root/rtl/fde_pkg.sv")
  for unit in "${units[@]}"; do
    unit_sources+=("$root/rtl/$unit.sv")
  done
  for unit in "${units[@]}"; do
    lint_yosys "$unit" "${unit_sources[@]}" || status=1
  done
  lint_yosys fde_chip "$root/rtl/fde_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/fde_pkg.sv$') || status=1
  return $status
}

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(lint slice mbist chip_bist)
fi

status=0
for bench in "${benches[@]}"; do
  if "bench_$bench"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench"
    status=1
  fi
done
exit $status
