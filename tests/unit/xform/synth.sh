#!/bin/sh
# Trial synthesis of fde_lane and fde_xform: no latches, cell counts, and the
# worst register-to-register path at the slow corner (no wires, ideal clocks).
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${XFORM_SYNTH:-$repo/build/xform/synth}
mkdir -p "$out"

for top in fde_lane fde_xform; do
  # synthesis
  REPO=$repo SYNTH_OUT=$out SYNTH_TOP=$top yosys -q -c "$here/synth.tcl" -l "$out/${top}_yosys.log" > /dev/null

  # timing
  SYNTH_OUT=$out SYNTH_TOP=$top sta -no_init -no_splash -exit "$here/timing.tcl" > "$out/${top}_timing.txt" 2>&1

  # summary
  cells=$(grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$out/${top}_mapped.txt" || true)
  area=$(grep -m1 "Chip area" "$out/${top}_mapped.txt" || true)
  wns=$(grep -m1 "^wns" "$out/${top}_timing.txt" || true)
  echo "$top: $cells | $area | $wns"
done
