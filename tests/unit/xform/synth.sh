#!/bin/sh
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
  cells=$(awk '/cells$/ {print $1; exit}' "$out/${top}_mapped.txt")
  flops=$(awk '/sg13g2_dfrbpq_1/ {print $1; exit}' "$out/${top}_mapped.txt")
  gates=$(awk '/sg13g2_slgcp_1/ {print $1; exit}' "$out/${top}_mapped.txt")
  area=$(awk '/Chip area/ {print $NF; exit}' "$out/${top}_mapped.txt")
  arrival=$(awk '/data arrival time/ {print $1; exit}' "$out/${top}_timing.txt")
  worst=$(awk '/slack \(/ {print $1; exit}' "$out/${top}_timing.txt")
  if [ -z "$arrival" ] || [ -z "$cells" ]; then
    echo "$top: no cell count or timing report, see $out" >&2
    exit 1
  fi
  printf '%-10s cells %6s  flops %4s  clock gates %2s  area %9.0f um2  worst arrival %s ns  slack %s ns\n' \
    "$top" "$cells" "$flops" "$gates" "$area" "$arrival" "$worst"
done
