#!/bin/bash
# Gate-level simulation of the bench's bist run on a netlist of the flow,
# with a VCD of the memory BIST window for flow/ir_bist.tcl.
#   flow/ir_bist_sim.sh NETLIST OUT_DIR
# Writes OUT_DIR/bist.vcd and OUT_DIR/sim.log; ends nonzero unless the BIST
# window opened and closed with bist_fail low and no bench failure.
set -eu
cd "$(dirname "$0")/.."

netlist=$1
out=$2
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

if [ ! -f "$netlist" ]; then
    echo "ir_bist_sim: netlist $netlist does not exist" >&2
    exit 1
fi
mkdir -p "$out"

# Step 1: cell models from the typical Liberty: function only, no delay,
# as sign-off's gatesim check takes them. The file is replaced only
# when it changes, so that an unchanged model does not force a new build.
yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $out/cells.new.v"
if cmp -s "$out/cells.new.v" "$out/cells.v"; then
    rm "$out/cells.new.v"
else
    mv "$out/cells.new.v" "$out/cells.v"
fi

# Step 2: the bench's clock period, the first clock of the design.
period_ns=$(jq -r '.clocks[0].period_ns' design.json)

# Step 3: build, unless the simulator is newer than all its sources.
# Underscore names are traced because yosys names most instances _NNNNNN_,
# and their pins carry the activity.
bench_files=$(jq -r '.bench.files[]' design.json)
binary=$out/obj/ir_bist_sim
sources="$netlist $out/cells.v flow/ir_bist_cells.v flow/ir_bist_window.sv $bench_files"
stale=0
for source in $sources; do
    if [ ! -f "$binary" ] || [ "$source" -nt "$binary" ]; then
        stale=1
    fi
done
if [ $stale = 1 ]; then
    rm -rf "$out/obj"
    verilator --binary --timing --trace --trace-underscore \
        --top-module ir_bist_window --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style \
        -j "$threads" --build-jobs "$threads" \
        --Mdir "$out/obj" -o ir_bist_sim \
        +define+FUNCTIONAL \
        "$out/cells.v" flow/ir_bist_cells.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/$sram.v" \
        "$netlist" $bench_files flow/ir_bist_window.sv \
        > "$out/build.log" 2>&1 || {
        tail -n 30 "$out/build.log" >&2
        echo "ir_bist_sim: verilator build failed, see $out/build.log" >&2
        exit 1
    }
fi

# Step 4: the bist run, as the bench runs it, with the window's VCD.
rm -f "$out/bist.vcd"
"$binary" +test=bist +period_ns="$period_ns" +vcd="$out/bist.vcd" \
    > "$out/sim.log" 2>&1 || true

# Step 5: the window must have opened and closed on a passing BIST.
window=$(grep '^IR_BIST window [0-9]* ps' "$out/sim.log" || true)
if [ -z "$window" ]; then
    tail -n 20 "$out/sim.log" >&2
    echo "ir_bist_sim: the BIST window did not close, see $out/sim.log" >&2
    exit 1
fi
if ! echo "$window" | grep -q 'bist_fail 0, bench failures 0$'; then
    echo "$window" >&2
    echo "ir_bist_sim: BIST failed or the bench reported a failure" >&2
    exit 1
fi
if [ ! -s "$out/bist.vcd" ]; then
    echo "ir_bist_sim: no VCD written" >&2
    exit 1
fi
echo "$window"
