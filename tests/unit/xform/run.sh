#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${XFORM_WORK:-$repo/build/xform/unit}
rtl=$repo/rtl

# sources
for file in fde_pkg.sv fde_clock_gate.sv fde_lane.sv fde_phasor_rom.sv fde_xform.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "missing rtl/$file" >&2
    exit 1
  fi
done
# the clock gate wraps the kit's cell, whose model is read from the kit
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ ! -f "$cells/sg13g2_stdcell.v" ]; then
  echo "missing kit cell models in $cells" >&2
  exit 1
fi
kit="$here/lint.vlt $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
sources="$kit $rtl/fde_pkg.sv $rtl/fde_clock_gate.sv $rtl/fde_lane.sv $rtl/fde_phasor_rom.sv $rtl/fde_xform.sv"

mkdir -p "$work"
rm -rf "$work/cases" "$work/results"
mkdir -p "$work/cases" "$work/results"

# step 1: lane vectors and transform cases
python3 "$here/lane_vectors.py" generate --root "$work/cases"
python3 "$here/cases.py" generate --root "$work/cases"

# step 2: lint the RTL, every warning fatal
verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module fde_xform $sources
verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module fde_lane $sources

# step 3: build one simulator per bench and lane count
build() {
  top=$1
  lanes=$2
  directory=$work/obj_${top}_$lanes
  verilator --binary --timing --assert -Wno-fatal -j 4 --top-module "$top" -GLANES="$lanes" --Mdir "$directory" \
    $sources "$here/$top.sv" > "$work/build_${top}_$lanes.log" 2>&1 || {
    cat "$work/build_${top}_$lanes.log" >&2
    exit 1
  }
}
build tb_lane 2
build tb_xform 2
build tb_xform 3

# step 4: lane bench
failed=0
mkdir -p "$work/results/lane"
"$work/obj_tb_lane_2/Vtb_lane" +case="$work/cases/lane" +out="$work/results/lane" > "$work/results/lane/sim.log"
python3 "$here/lane_vectors.py" check --root "$work/cases" --output "$work/results/lane" || failed=1

# step 5: transform cases
python3 "$here/cases.py" list --root "$work/cases" > "$work/case_list.txt"
while read -r name inverse pair bank elements lanes; do
  output=$work/results/$name
  mkdir -p "$output"
  extra=""
  case $name in
    *_reset) extra="+reset_at=2600" ;;
    *_chain) extra="+chain" ;;
  esac
  "$work/obj_tb_xform_$lanes/Vtb_xform" +case="$work/cases/$name" +out="$output" \
    +inverse="$inverse" +pair="$pair" +bank="$bank" +elements="$elements" $extra > "$output/sim.log" || {
    echo "$name: simulation failed" >&2
    failed=1
    continue
  }
  python3 "$here/cases.py" check --root "$work/cases" --name "$name" --output "$output" || failed=1
done < "$work/case_list.txt"

# step 6: verdict
if [ "$failed" -ne 0 ]; then
  echo "UNIT XFORM: FAIL"
  exit 1
fi
echo "UNIT XFORM: PASS"
