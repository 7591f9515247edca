#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SOLVER_BUILD:-$root/build/solver}
mkdir -p "$out"

# cases from the model
python3 "$root/tests/unit/solver/solver_cases.py" "$out/cases"

# build
sources="$root/rtl/fde_pkg.sv
$root/tests/unit/solver/clock_gate_model.sv
$root/rtl/fde_lane.sv
$root/rtl/fde_recip.sv
$root/rtl/fde_solver_norm.sv
$root/rtl/fde_solver_msub.sv
$root/rtl/fde_solver_hold.sv
$root/rtl/fde_solver.sv
$root/tests/unit/solver/solver_mem_model.sv
$root/tests/unit/solver/solver_tb.sv"

for lanes in 2 3; do
  verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --assert --top-module solver_tb \
    -GLANES=$lanes --Mdir "$out/obj_lanes$lanes" -o solver_tb \
    $sources > "$out/build_lanes$lanes.log" 2>&1 || {
      cat "$out/build_lanes$lanes.log"
      exit 1
    }
done

# run
failures=0
for lanes in 2 3; do
  while read -r name; do
    log="$out/$name.lanes$lanes.log"
    "$out/obj_lanes$lanes/solver_tb" +verilator+seed+7 +case="$out/cases/$name" > "$log" 2>&1 || true
    if grep -q "^PASS" "$log"; then
      echo "PASS lanes=$lanes $name $(grep FIGURE "$log" | tr '\n' ' ')"
    else
      echo "FAIL lanes=$lanes $name"
      grep -m 12 -E "ERROR|FAIL|Error" "$log" || tail -5 "$log"
      failures=$((failures + 1))
    fi
  done < "$out/cases/cases.txt"
done

# two phases back to back without a reset: U = 3 on bank 1, then U = 1 on bank 0
for lanes in 2 3; do
  log="$out/back_to_back.lanes$lanes.log"
  "$out/obj_lanes$lanes/solver_tb" +verilator+seed+7 +case="$out/cases/bank1_noise1" +next="$out/cases/users1" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" && [ "$(grep -c "^CASE PASS" "$log")" -eq 2 ]; then
    echo "PASS lanes=$lanes back_to_back"
  else
    echo "FAIL lanes=$lanes back_to_back"
    grep -m 12 -E "ERROR|FAIL" "$log" || tail -5 "$log"
    failures=$((failures + 1))
  fi
done

# four-state run of every case at 2 lanes: an unknown that reaches a write fails the compare
iverilog -g2012 -gsupported-assertions -o "$out/solver_tb.vvp" -s solver_tb $sources > "$out/build_icarus.log" 2>&1 || {
  cat "$out/build_icarus.log"
  exit 1
}
while read -r name; do
  log="$out/$name.icarus.log"
  vvp -n "$out/solver_tb.vvp" +case="$out/cases/$name" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    echo "PASS icarus $name"
  else
    echo "FAIL icarus $name"
    grep -m 12 -E "ERROR|FAIL" "$log" || tail -5 "$log"
    failures=$((failures + 1))
  fi
done < "$out/cases/cases.txt"

if [ "$failures" -ne 0 ]; then
  echo "solver bench: $failures failing runs"
  exit 1
fi
echo "solver bench: all runs pass"
