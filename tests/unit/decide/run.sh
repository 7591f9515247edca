#!/bin/sh
# Unit bench of fde_decide: slicing pass and channel update against the
# bit-exact model, at two and three lanes.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${DECIDE_WORK:-$repo/build/fde_decide/unit}
rtl=$repo/rtl

# sources
units="fde_pkg.sv fde_clock_gate.sv fde_lane.sv fde_phasor_rom.sv fde_train_seq.sv fde_phase_loop.sv fde_slice_pass.sv fde_chan_update.sv fde_decide.sv"
sources=""
for file in $units; do
  if [ ! -f "$rtl/$file" ]; then
    echo "missing rtl/$file" >&2
    exit 1
  fi
  sources="$sources $rtl/$file"
done
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ ! -f "$cells/sg13g2_stdcell.v" ]; then
  echo "missing kit cell models in $cells" >&2
  exit 1
fi
kit="$here/lint.vlt $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

mkdir -p "$work"
rm -rf "$work/cases" "$work/results"
mkdir -p "$work/cases" "$work/results"

# step 1: cases and expected images from the model
python3 "$here/decide_cases.py" generate --root "$work/cases"

# step 2: lint at both lane counts, every warning fatal
for lanes in 2 3; do
  verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module fde_decide -GLANES=$lanes $kit $sources
done

# step 3: one simulator per lane count
for lanes in 2 3; do
  verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_decide -GLANES=$lanes --Mdir "$work/obj_$lanes" \
    $kit $sources "$here/tb_decide.sv" > "$work/build_$lanes.log" 2>&1 || {
    cat "$work/build_$lanes.log" >&2
    exit 1
  }
done

# step 4: every case at both lane counts
failed=0
for lanes in 2 3; do
  while read -r name; do
    output=$work/results/${name}_$lanes
    mkdir -p "$output"
    "$work/obj_$lanes/Vtb_decide" +case="$work/cases/$name" +out="$output" > "$output/sim.log" 2>&1 || {
      echo "$name, $lanes lanes: simulation failed" >&2
      failed=1
      continue
    }
    if ! grep -q "BENCH DONE" "$output/sim.log"; then
      grep "ERROR\|BENCH" "$output/sim.log" >&2 || true
      echo "$name, $lanes lanes: bench errors" >&2
      failed=1
    fi
    grep "FIGURE" "$output/sim.log" | sed "s/^/$name $lanes lanes: /"
    python3 "$here/decide_cases.py" check --root "$work/cases" --name "$name" --output "$output" || failed=1
  done < "$work/cases/list.txt"
done

# step 5: verdict
if [ "$failed" -ne 0 ]; then
  echo "UNIT DECIDE: FAIL"
  exit 1
fi
echo "UNIT DECIDE: PASS"
