#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
bench=$root/tests/unit/ctrl
build=$root/build/ctrl
mkdir -p "$build"
failures=0

# compile one bench with verilator
compile() {
  local name=$1
  local top=$2
  shift 2
  local sources=("$rtl/fde_pkg.sv" "$@" "$bench/$top.sv")
  mkdir -p "$build/$name"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-WIDTH \
      -I"$rtl" --top-module "$top" --Mdir "$build/$name/obj" -o tb "${sources[@]}" > "$build/$name/compile.log" 2>&1; then
    echo "FAIL compile $name (see $build/$name/compile.log)"
    failures=$((failures + 1))
  fi
}

# run one bench; it passes only if it prints PASS
run() {
  local name=$1
  local label=$2
  shift 2
  local log="$build/$name/$label.log"
  if [ -x "$build/$name/obj/tb" ] && "$build/$name/obj/tb" "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass $name $label: $(grep -v '^PASS' "$log" | grep -v '^-' | tail -1)"
  else
    echo "FAIL $name $label (see $log)"
    failures=$((failures + 1))
  fi
}

# sample clock offsets; core edges fall at 4347 + 8695 k ps, so an offset
# that is not 2 modulo 5 ps never puts a sample edge on a core edge
offsets="1 1233 4441 7779 13000 18999"

# step 1: FIFO across the clock domains
compile smp_rx tb_smp_rx "$rtl/fde_sync.sv" "$rtl/fde_smp_rx.sv"
for offset in $offsets; do
  run smp_rx "offset_$offset" +smp_offset=$offset
done

# step 2: framer packets through the FIFO
compile framer tb_framer "$rtl/fde_sync.sv" "$rtl/fde_smp_rx.sv" "$rtl/fde_framer.sv"
run framer packets

# step 3: sequencer timers, spacing and phases
compile seq tb_seq "$rtl/fde_seq.sv"
run seq nominal
run seq budget_35990 +stretch=3089

# step 4: formatter re-phasing, latency and arbiter waits
compile sym_tx tb_sym_tx "$rtl/fde_sym_tx.sv"
for wait in 1 16 24; do
  run sym_tx "wait_$wait" +max_wait=$wait
done

# step 5: latency at the pins through all four units
compile chain tb_ctrl_chain "$rtl/fde_sync.sv" "$rtl/fde_smp_rx.sv" "$rtl/fde_framer.sv" "$rtl/fde_seq.sv" "$rtl/fde_sym_tx.sv"
for offset in $offsets; do
  run chain "offset_$offset" +smp_offset=$offset
done

# step 6: the chain again in four-state logic, so that no unknown hides
mkdir -p "$build/chain_icarus"
if iverilog -g2012 -gsupported-assertions -o "$build/chain_icarus/tb" "$rtl/fde_pkg.sv" "$rtl/fde_sync.sv" "$rtl/fde_smp_rx.sv" \
    "$rtl/fde_framer.sv" "$rtl/fde_seq.sv" "$rtl/fde_sym_tx.sv" "$bench/tb_ctrl_chain.sv" -s tb_ctrl_chain \
    > "$build/chain_icarus/compile.log" 2>&1; then
  log="$build/chain_icarus/offset_1233.log"
  if vvp -n "$build/chain_icarus/tb" +smp_offset=1233 > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass chain_icarus offset_1233: $(grep '^chain' "$log")"
  else
    echo "FAIL chain_icarus (see $log)"
    failures=$((failures + 1))
  fi
else
  echo "FAIL compile chain_icarus (see $build/chain_icarus/compile.log)"
  failures=$((failures + 1))
fi

# step 7: synthesis with read_slang, no latches
for module in fde_smp_rx fde_framer fde_seq fde_sym_tx; do
  log="$build/synth_$module.log"
  if yosys -p "read_slang $rtl/fde_pkg.sv $rtl/fde_sync.sv $rtl/$module.sv --top $module; synth -top $module -flatten; select -assert-none t:\$dlatch t:\$_DLATCH*; stat" > "$log" 2>&1; then
    cells=$(grep -E '^ +[0-9]+ cells$' "$log" | tail -1 | awk '{print $1}')
    echo "pass synth $module: $cells generic cells, no latches"
  else
    echo "FAIL synth $module (see $log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures"
  exit 1
fi
echo "PASS"
