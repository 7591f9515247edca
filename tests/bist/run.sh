#!/usr/bin/env bash
# Memory BIST on a netlist of the flow: the bench's bist run twice.
#   tests/bist/run.sh NETLIST OUT_DIR [MACRO]
# Run 1, the kit's memory model: bist_done rises after the bench's count of
# March C- cycles with bist_fail low, and the bench passes.
# Run 2, the test-only model tests/unit/chip/fault_sram_model.sv, with one
# bit cell stuck at 1 in the macro whose instance name ends with MACRO
# (default u_core.u_sram_ch3.u_macro): bist_done rises after the same count
# with bist_fail high, and the model names the macro that carries the fault.
# Writes OUT_DIR/bist.rpt; ends nonzero unless both runs show this.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/bist/run.sh NETLIST OUT_DIR [MACRO]"
  exit 2
fi
netlist=$1
out=$2
macro=${3:-u_core.u_sram_ch3.u_macro}
threads=${THREADS:-4}
kit=${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
report=$out/bist.rpt

fail() {
  echo "BIST FAIL: $1" | tee -a "$report"
  exit 1
}

if [ ! -f "$netlist" ]; then
  echo "BIST FAIL: netlist $netlist does not exist"
  exit 1
fi
mkdir -p "$out"
: > "$report"

# Step 1: the macro must exist in the netlist, so that a typing error in its
# name cannot pass as a fault that nothing found
if ! grep -q "^ *$sram \\\\$macro " "$netlist"; then
  fail "the netlist $netlist has no $sram instance named $macro"
fi

# Step 2: cell models from the typical Liberty, function only, as the
# sign-off's gate-level check takes them
yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $out/cells.v"

# Step 3: one simulator with the kit's memory model, one with the faulty model.
# The flat netlist is one large C++ function: -O0 builds it in a third of the time.
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
bench_files=$(jq -r '.bench.files[]' design.json)
build() {
  local name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing --top-module fde_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --build-jobs "$threads" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$out/$name" -o sim +define+FUNCTIONAL \
      "$out/cells.v" flow/ir_bist_cells.v "$@" "$netlist" $bench_files \
      > "$out/$name.build.log" 2>&1; then
    tail -n 20 "$out/$name.build.log"
    fail "verilator build $name, see $out/$name.build.log"
  fi
}
build kit "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/sg13g2_sram/verilog/$sram.v"
build fault tests/unit/chip/fault_sram_model.sv

# Step 4: run 1, the kit's model
"$out/kit/sim" +test=bist +period_ns="$period_ns" > "$out/kit.log" 2>&1 || true
kit_done=$(grep -m1 '^bench: bist_done after [0-9]* core cycles, bist_fail [01]$' "$out/kit.log" || true)
if [ -z "$kit_done" ]; then
  fail "run 1 (kit's model): no bist_done, see $out/kit.log"
fi
kit_cycles=$(echo "$kit_done" | awk '{print $4}')
kit_fail=$(echo "$kit_done" | awk '{print $NF}')
if [ "$kit_fail" != 0 ] || ! grep -q '^BENCH PASS$' "$out/kit.log"; then
  fail "run 1 (kit's model): bist_fail $kit_fail after $kit_cycles core cycles, or the bench failed, see $out/kit.log"
fi
echo "run 1, kit's model: bist_done after $kit_cycles core cycles, bist_fail 0, bench passes" | tee -a "$report"

# Step 5: run 2, one bit cell stuck at 1 in the named macro
"$out/fault/sim" +test=bist +period_ns="$period_ns" +fault_macro="$macro" > "$out/fault.log" 2>&1 || true
placed=$(grep -m1 '^INFO stuck-at-1 at address' "$out/fault.log" || true)
if [ -z "$placed" ]; then
  fail "run 2: no memory model took the fault for $macro, see $out/fault.log"
fi
if [ "$(grep -c '^INFO stuck-at-1 at address' "$out/fault.log")" -ne 1 ]; then
  fail "run 2: more than one memory model took the fault for $macro, see $out/fault.log"
fi
fault_done=$(grep -m1 '^bench: bist_done after [0-9]* core cycles, bist_fail [01]$' "$out/fault.log" || true)
if [ -z "$fault_done" ]; then
  fail "run 2: no bist_done, see $out/fault.log"
fi
fault_cycles=$(echo "$fault_done" | awk '{print $4}')
fault_fail=$(echo "$fault_done" | awk '{print $NF}')
echo "run 2, ${placed#INFO }" | tee -a "$report"
if [ "$fault_fail" != 1 ]; then
  fail "run 2: bist_fail is $fault_fail at bist_done with a stuck bit in $macro"
fi
if [ "$fault_cycles" != "$kit_cycles" ]; then
  fail "run 2: bist_done after $fault_cycles core cycles, run 1 after $kit_cycles"
fi
echo "run 2: bist_done after $fault_cycles core cycles, bist_fail 1, at the stuck bit in $macro" | tee -a "$report"
echo "BIST PASS: $kit_cycles core cycles; bist_fail 0 on the kit's model, 1 with a stuck bit in $macro" | tee -a "$report"
