#!/usr/bin/env bash
# Reads back the hand-off views of make views, each in a tool that uses it,
# and writes the manifest of the files with their size and checksum.
#   flow/views_check.sh VIEWS_DIR MANIFEST.rst RUN_NAME
# OpenROAD reads the abstract LEF on the kit's technology LEF. OpenSTA
# links the netlist on the Liberty that sign-off reads, and per corner reads
# that corner's SPEF and timing model; per mode it reads that mode's SDC.
# KLayout reads the GDS. Ends nonzero on a missing or empty file, a read
# error, a cell or outline that differs from the design, or an unannotated
# net, and then writes no manifest.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: flow/views_check.sh VIEWS_DIR MANIFEST.rst RUN_NAME"
  exit 2
fi
views=$1
manifest=$2
run_name=$3
work=$views/check
kit=${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/ihp-sg13g2
top=fde_chip
die_um=3271
files="fde_chip.gds fde_chip.lef fde_chip.v fde_chip_func.sdc fde_chip_shift.sdc fde_chip_bist.sdc
  fde_chip_slow.lib fde_chip_typ.lib fde_chip_fast.lib fde_chip_slow.spef fde_chip_typ.spef fde_chip_fast.spef"

fail() {
  echo "VIEWS FAIL: $1"
  exit 1
}

# Step 1: every view is there and not empty
for file in $files; do
  if [ ! -s "$views/$file" ]; then
    fail "$views/$file missing or empty"
  fi
done
rm -rf "$work"
mkdir -p "$work"
declare -A read_by

# Step 2: the abstract in OpenROAD: one macro of the die's size, with pins
cat > "$work/lef.tcl" <<EOF
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/fde_chip.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [\$lib findMaster $top]
  if {\$found != "NULL"} {
    set master \$found
  }
}
if {\$master == ""} {
  puts "lef_read: no macro $top"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "lef_read: [\$master getName] [expr {[\$master getWidth] / \$units}] x [expr {[\$master getHeight] / \$units}] um, [llength [\$master getMTerms]] pins, [llength [\$master getObstructions]] obstructions"
EOF
if ! openroad -exit -no_splash "$work/lef.tcl" > "$work/lef.log" 2>&1; then
  fail "OpenROAD does not read $views/fde_chip.lef, see $work/lef.log"
fi
if grep -q '^\[ERROR' "$work/lef.log"; then
  fail "OpenROAD reports errors on $views/fde_chip.lef, see $work/lef.log"
fi
lef_line=$(grep '^lef_read: ' "$work/lef.log" || true)
if ! echo "$lef_line" | grep -q "^lef_read: $top $die_um x $die_um um, [1-9][0-9]* pins"; then
  fail "the abstract is not one $die_um x $die_um um macro $top with pins: '$lef_line', see $work/lef.log"
fi
read_by[fde_chip.lef]="OpenROAD: ${lef_line#lef_read: }"

# Step 3: OpenSTA, per corner: the netlist linked on the Liberty that
# sign-off reads (the platform's cells and memories, the kit's pads), the
# func constraints, the corner's SPEF with every net annotated, and the
# corner's timing model; per mode at the slow corner: that mode's SDC
libs_of() {
  case $1 in
    slow) echo "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" ;;
    typ) echo "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" ;;
    fast) echo "$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" ;;
  esac
}
sta_session() {
  local name=$1 corner=$2 mode=$3 spef=$4
  local log=$work/sta_$name.log
  if ! VIEWS_DIR=$views VIEWS_LIBS="$(libs_of "$corner")" VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_SPEF=$spef \
      sta -no_init -no_splash -exit flow/views_sta.tcl > "$log" 2>&1; then
    fail "OpenSTA session $name failed, see $log"
  fi
  if grep -q '^Error' "$log"; then
    fail "OpenSTA session $name reports errors, see $log"
  fi
  if ! grep -q '^sta_read: end' "$log"; then
    fail "OpenSTA session $name did not reach its end, see $log"
  fi
  if [ "$spef" = 1 ]; then
    if ! grep -q '^sta_read: unannotated drivers [0-9]* (.* 0 with loads), partially 0$' "$log"; then
      fail "OpenSTA session $name: $(grep -m1 '^sta_read: unannotated' "$log" || echo 'no annotation report'), see $log"
    fi
    if ! grep -q '^sta_read: model 1 cell' "$log"; then
      fail "OpenSTA session $name: fde_chip_$corner.lib holds no cell $top, see $log"
    fi
  fi
}
for corner in slow typ fast; do
  sta_session "$corner" "$corner" func 1
  netlist_line=$(grep -m1 '^sta_read: netlist' "$work/sta_$corner.log")
  setup=$(grep -m1 '^worst slack' "$work/sta_$corner.log" | awk '{print $4}')
  hold=$(grep '^worst slack' "$work/sta_$corner.log" | sed -n 2p | awk '{print $4}')
  model_line=$(grep -m1 '^sta_read: model' "$work/sta_$corner.log")
  unannotated=$(grep -m1 '^sta_read: unannotated' "$work/sta_$corner.log" | sed 's/^sta_read: unannotated drivers [0-9]* (//; s/), partially 0$//')
  read_by[fde_chip_$corner.spef]="OpenSTA, $corner corner, func mode: drivers without parasitics only where no wire is ($unannotated); worst setup slack $setup ns, hold $hold ns"
  read_by[fde_chip_$corner.lib]="OpenSTA: ${model_line#sta_read: model }"
done
read_by[fde_chip.v]="OpenSTA: linked, ${netlist_line#sta_read: netlist }"
for mode in func shift bist; do
  sta_session "mode_$mode" slow "$mode" 0
  sdc_line=$(grep -m1 '^sta_read: sdc' "$work/sta_mode_$mode.log")
  read_by[fde_chip_$mode.sdc]="OpenSTA, slow corner: ${sdc_line#sta_read: sdc $mode }"
done

# Step 4: the GDS in KLayout: one top cell of the die's size
if ! "${PYTHON_EXE:-python3}" - "$views/fde_chip.gds" "$top" > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != [sys.argv[2]]:
    print(f"gds_read: top cells {tops}, expected [{sys.argv[2]}]")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"gds_read: top cell {tops[0]}, {box.width():.2f} x {box.height():.2f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
EOF
then
  fail "KLayout does not read $views/fde_chip.gds as one top cell $top, see $work/gds.log"
fi
gds_line=$(grep '^gds_read: ' "$work/gds.log")
if ! echo "$gds_line" | grep -q "top cell $top, $die_um.00 x $die_um.00 um"; then
  fail "the GDS outline is not $die_um x $die_um um: '$gds_line'"
fi
read_by[fde_chip.gds]="KLayout: ${gds_line#gds_read: top cell $top, }"

# Step 5: the manifest
{
  echo "Hand-off views: manifest"
  echo "========================"
  echo
  echo "Generated by flow/views_check.sh from the views of $run_name; do not edit."
  echo "Each file was read back by the tool named beside it."
  echo
  echo ".. list-table::"
  echo "   :header-rows: 1"
  echo
  echo "   * - File"
  echo "     - Bytes"
  echo "     - SHA-256"
  echo "     - Read back"
  for file in $files; do
    bytes=$(stat -c %s "$views/$file")
    sum=$(sha256sum "$views/$file" | cut -d' ' -f1)
    echo "   * - $file"
    echo "     - $bytes"
    echo "     - $sum"
    echo "     - ${read_by[$file]}"
  done
} > "$manifest"
echo "VIEWS PASS: 12 files read back, manifest $manifest"
