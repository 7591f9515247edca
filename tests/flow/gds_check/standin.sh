#!/bin/bash
# The GDS stage on stand-ins for the final DEF, before the final stage
# exists: the placed DEF as it is, and the placed database with the kit's
# filler and decap cells in its rows (the rows of a finished die). Then the
# kit's density deck on the filled stand-in, and with "main" the kit's main
# deck on that stand-in streamed alone and with seal ring and fill, to show
# what the two add. All at 4 threads.
# Run from anywhere: tests/flow/gds_check/standin.sh [main]
set -u
cd "$(dirname "$0")/../../.."
work=build/gds_dev
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
mkdir -p "$work"
failed=0

# one step with its exit status and run time; a step whose failure is a
# finding (a deck that finds markers, the stand-in without filler cells)
# is judged after it, not by its exit status
run() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "$work/$name.log" 2>&1
    status=$?
    echo "$name: exit $status, $((SECONDS - started)) s (log $work/$name.log)"
}

# step 1: stand-ins
cp build/flow/3_place.def "$work/3_place.def"
run standin_def openroad -exit -no_splash -threads 4 tests/flow/gds_check/standin.tcl
[ "$status" -eq 0 ] || failed=1

# step 2: the stage on each, and the filled stand-in streamed alone. The
# placed DEF has no filler cells in its rows; its Activ and GatPoly
# densities are shown, not judged. The filled stand-in must pass.
run gds_raw klayout -zz -r flow/gds.py -rd in_def="$work/3_place.def" -rd out_gds="$work/standin_raw.gds"
grep -h "^| Activ\|^| GatPoly\|GDS result" "$work/gds_raw.log"
run gds_fill klayout -zz -r flow/gds.py -rd in_def="$work/3_place_filled.def" -rd out_gds="$work/standin_fill.gds"
[ "$status" -eq 0 ] || failed=1
grep -h "^fill \|^| \|GDS run time" "$work/gds_fill.log"
run gds_stream klayout -zz -r flow/gds.py -rd in_def="$work/3_place_filled.def" \
    -rd out_gds="$work/standin_stream.gds" -rd steps=stream
[ "$status" -eq 0 ] || failed=1

# step 3: the kit's density deck
rm -rf "$work/drc_density_fill"
run drc_density_fill python3 "$drc" --path="$work/standin_fill.gds" --topcell=fde_chip --density_only \
    --density_thr=4 --mp=4 --run_dir="$work/drc_density_fill"
[ "$status" -eq 0 ] || failed=1
grep -h "Density %\|Violated rules" "$work/drc_density_fill.log" | sed 's/.*: \(.*Density\)/\1/'

# step 4: the kit's main deck, 4 processes of one thread each. The whole
# die does not finish in 30 minutes: the rule tables that finish there are
# compared with the pad table of the stand-in streamed alone (the only
# table with markers); all tables run on an 800 um clip of the lower left
# corner (seal ring, pad corner, pads, core ring, cells and a memory).
if [ "${1:-}" = main ]; then
    rm -rf "$work/drc_main_fill" "$work/drc_pad_stream" "$work/drc_clip_fill" "$work/drc_clip_stream"
    run drc_main_fill timeout 1800 python3 "$drc" --path="$work/standin_fill.gds" --topcell=fde_chip \
        --no_density --density_thr=1 --mp=4 --run_dir="$work/drc_main_fill"
    run drc_pad_stream python3 "$drc" --path="$work/standin_stream.gds" --topcell=fde_chip --table=pad \
        --density_thr=1 --run_dir="$work/drc_pad_stream"
    echo "whole die, rule tables finished in 30 minutes:"
    grep -L "completed in" "$work"/drc_main_fill/standin_fill_fde_chip_*.log | sed 's/^/  unfinished: /'
    python3 tests/flow/gds_check/drc_compare.py "$work/drc_pad_stream" "$work/drc_main_fill" || failed=1
    for gds in stream fill; do
        run clip_$gds klayout -zz -r tests/flow/gds_check/clip.py -rd in_gds="$work/standin_$gds.gds" \
            -rd out_gds="$work/clip_$gds.gds" -rd box=0,0,800,800
        run drc_clip_$gds timeout 1800 python3 "$drc" --path="$work/clip_$gds.gds" --topcell=fde_chip \
            --no_density --density_thr=1 --mp=4 --run_dir="$work/drc_clip_$gds"
    done
    python3 tests/flow/gds_check/drc_compare.py "$work/drc_clip_stream" "$work/drc_clip_fill" 0,0,800,800 || failed=1
fi
echo "standin: $([ $failed -eq 0 ] && echo passed || echo FAILED)"
exit $failed
