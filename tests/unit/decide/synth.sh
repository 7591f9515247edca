#!/bin/sh
# Trial synthesis of fde_decide at two and three lanes: no latches, cell
# counts, and the worst register-to-register path at the slow corner after
# fanout buffering (no wires, ideal clocks).
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${DECIDE_SYNTH:-$repo/build/fde_decide/synth}
mkdir -p "$out"

for lanes in ${DECIDE_LANES:-2 3}; do
  # synthesis
  REPO=$repo SYNTH_OUT=$out SYNTH_LANES=$lanes yosys -q -c "$here/synth.tcl" -l "$out/yosys_$lanes.log" > /dev/null

  # timing
  SYNTH_OUT=$out SYNTH_LANES=$lanes openroad -no_init -no_splash -threads 4 -exit "$here/timing.tcl" > "$out/timing_$lanes.txt" 2>&1

  # summary
  cells=$(grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$out/fde_decide_${lanes}_mapped.txt" || true)
  area=$(grep -m1 "Chip area" "$out/fde_decide_${lanes}_mapped.txt" || true)
  wns=$(grep -m1 "^wns" "$out/timing_$lanes.txt" || true)
  echo "fde_decide, $lanes lanes: $cells | $area | $wns"
done
