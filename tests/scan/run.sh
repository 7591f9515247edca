#!/usr/bin/env bash
# usage: tests/scan/run.sh DESIGN.odb CHAINS.rpt, with the database and chain report of the stitch step
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="${SCAN_SIM_BUILD:-$root/build/scan/sim}"
kit="${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref"

if [ $# -ne 2 ]; then
  echo "usage: tests/scan/run.sh DESIGN.odb CHAINS.rpt"
  exit 2
fi
odb=$(realpath "$1")
report=$(realpath "$2")
mkdir -p "$build"

# chain lengths from the stitch report
lengths=()
while read -r chain scan_in scan_out flops rest; do
  if [[ "$chain" =~ ^[0-9]+$ ]]; then
    lengths[$chain]=$flops
  fi
done < "$report"
if [ ${#lengths[@]} -ne 4 ]; then
  echo "FAIL scan: $report gives ${#lengths[@]} chain lengths, not 4"
  exit 1
fi
length_args=(+length0="${lengths[0]}" +length1="${lengths[1]}" +length2="${lengths[2]}" +length3="${lengths[3]}")
echo "INFO scan: chain lengths ${lengths[*]} from $report"

# netlist of the stitched database
cd "$root"
if ! SCAN_ODB="$odb" SCAN_NETLIST="$build/netlist.v" openroad -exit "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1; then
  echo "FAIL scan: write_verilog, see $build/write_netlist.log"
  exit 1
fi
python3 "$here/pad_nets.py" "$build/netlist.v" "$build/netlist_pads.v"
python3 "$here/kit_models.py" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$build/sg13g2_stdcell.v"

# compile
sources=(
  "$build/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build/netlist_pads.v"
  "$here/tb_scan.sv"
)
# State that nothing sets takes the value given at run time, so that two runs
# differ wherever an unknown value is read. The flattened netlist is one large C++ function that
# takes 12 minutes at the default -Os and 4 at -O0, where a run takes 2.
verilator_flags=(
  --binary --timing -j 4 --threads 1
  --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style
  --x-assign unique --x-initial unique
  --top-module tb_scan
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
)
rm -rf "$build/obj"
if ! verilator "${verilator_flags[@]}" -Mdir "$build/obj" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep '^%Error' "$build/compile.log" | head -20
  echo "FAIL scan: compile, see $build/compile.log"
  exit 1
fi

run() {
  local name=$1
  shift
  "$build/obj/Vtb_scan" "${length_args[@]}" "$@" > "$build/$name.log" 2>&1 || true
}

verdict() {
  local name=$1
  grep -E '^(PASS|FAIL|INFO)' "$build/$name.log" || true
  grep -q '^PASS tb_scan' "$build/$name.log" && ! grep -q '^FAIL' "$build/$name.log"
}

# The flush check's own bad input: chain 0 declared one flop short. Its
# scan_out then shows the pattern one cycle late, and the flush must fail.
short_args=(+length0="$((lengths[0] - 1))" +length1="${lengths[1]}" +length2="${lengths[2]}" +length3="${lengths[3]}")
run_short() {
  "$build/obj/Vtb_scan" "${short_args[@]}" +test=flush +seed=1 > "$build/flush_short.log" 2>&1 || true
}

# the flush of every chain, one capture from an all-zero and an all-one
# start state, and the flush with the short chain, side by side
rm -f "$build"/unload_*.txt
run flush +test=flush +seed=1 &
run capture_0 +test=capture +unload="$build/unload_0.txt" +verilator+rand+reset+0 &
run capture_1 +test=capture +unload="$build/unload_1.txt" +verilator+rand+reset+1 &
run_short &
wait

status=0
verdict flush || status=1
verdict capture_0 || status=1
verdict capture_1 || status=1

# the flush with the short chain must fail
if grep -q '^FAIL' "$build/flush_short.log" && ! grep -q '^PASS tb_scan' "$build/flush_short.log"; then
  echo "INFO flush: a chain 0 declared one flop short fails, as it must"
else
  echo "FAIL flush: a chain 0 declared one flop short did not fail, see $build/flush_short.log"
  status=1
fi

# the two unloads must agree
if [ -s "$build/unload_0.txt" ] && cmp -s "$build/unload_0.txt" "$build/unload_1.txt"; then
  ones=$(tr -cd '1' < "$build/unload_0.txt" | wc -c)
  echo "INFO capture: unloads from all-zero and all-one start states agree, $ones ones"
else
  echo "FAIL capture: unloads from the two start states differ, so an unknown value reached scan_out"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS scan"
else
  echo "FAIL scan"
fi
exit $status
