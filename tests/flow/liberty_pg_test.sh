#!/bin/bash
# flow/liberty_pg.tcl on a small timing model: the supply pins become
# pg_pin groups and the file reads back in OpenSTA; a model without one of
# the supply pins must stop the conversion.
set -u
cd "$(dirname "$0")/../.."
work=build/liberty_pg_test
rm -rf "$work"
mkdir -p "$work"

cat > "$work/convert.tcl" <<'SCRIPT'
source flow/liberty_pg.tcl
lassign $argv input output
set handle [open $input]
set text [read $handle]
close $handle
set text [liberty_pg_pins $text {VDD 1.08 VSS 0.0} {VDD POWER VSS GROUND}]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "converted $input"
SCRIPT

# Step 1: the good model converts and reads back with two pg_pin groups
if ! tclsh "$work/convert.tcl" tests/cases/liberty_pg/good.lib "$work/good_pg.lib" > "$work/good.log" 2>&1; then
    echo "liberty_pg: FAIL, the good model did not convert: $(cat "$work/good.log")"
    exit 1
fi
cat > "$work/read.tcl" <<SCRIPT
read_liberty $work/good_pg.lib
puts "cells [llength [get_lib_cells block_slow/block]]"
SCRIPT
reading=$(sta -no_init -no_splash -exit "$work/read.tcl" 2>&1)
pg=$(grep -c 'pg_pin(' "$work/good_pg.lib")
if ! echo "$reading" | grep -q "cells 1" || echo "$reading" | grep -qi error || [ "$pg" -ne 2 ]; then
    echo "liberty_pg: FAIL, the converted model: $pg pg_pin groups, reading: $reading"
    exit 1
fi

# Step 2: the bad model must stop the conversion
if tclsh "$work/convert.tcl" tests/cases/liberty_pg/bad_missing_supply.lib "$work/bad_pg.lib" > "$work/bad.log" 2>&1; then
    echo "liberty_pg: FAIL, a model without VSS converted"
    exit 1
fi
if ! grep -q "supply port VSS is not one plain input pin" "$work/bad.log"; then
    echo "liberty_pg: FAIL, the bad model stopped for another reason: $(cat "$work/bad.log")"
    exit 1
fi
echo "liberty_pg: PASS, 2 pg_pin groups read back; the model without VSS stopped the conversion"
