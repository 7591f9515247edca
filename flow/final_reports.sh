#!/usr/bin/env bash
# Reports of the routed database: timing and clocks at each corner with
# extracted parasitics (one corner a session), utilization, spare distance,
# decap gaps before routing, filler in every gap after it, the congestion
# picture, the layout picture and the picture of the GDS.
# usage: flow/final_reports.sh, with FLOW_OUT set (build/flow by default)
set -u
cd "$(dirname "$0")/.."
out=${FLOW_OUT:-build/flow}
reports=$out/reports
mkdir -p "$reports"
python=(openroad -python -exit -no_splash -threads 2)
failed=0

# Each step leaves its verdict in a status file, so that steps run in the
# background count too.
run() {
  local name=$1
  shift
  if "$@" > "$reports/$name.log" 2>&1; then
    echo "pass: $name"
    echo pass > "$reports/$name.status"
  else
    echo "FAIL: $name, see $reports/$name.log"
    echo fail > "$reports/$name.status"
  fi
}
rm -f "$reports"/*.status

# Step 1: extraction, one SPEF per corner
run extraction env FLOW_OUT="$out" FLOW_INPUT=6_final.odb SPEF_DIR="$reports" \
  openroad -exit -no_splash -threads 4 flow/extract_final.tcl

# Step 2: timing and clocks, one corner a session, side by side
for corner in slow typ fast; do
  run "timing_$corner" env FLOW_OUT="$out" FLOW_INPUT=6_final.odb CORNER=$corner \
    PARASITICS=extracted SPEF="$reports/6_final_$corner.spef" \
    REPORT="$reports/timing_$corner.rpt" SIGNOFF_MODE=func \
    openroad -exit -no_splash -threads 2 flow/timing_report.tcl &
  run "clock_$corner" env FLOW_OUT="$out" FLOW_INPUT=6_final.odb CORNER=$corner \
    PARASITICS=extracted SPEF="$reports/6_final_$corner.spef" \
    REPORT="$reports/clock_$corner.rpt" SIGNOFF_MODE=func \
    openroad -exit -no_splash -threads 2 flow/clock_report.tcl &
done
wait

# Step 3: the flow's own checks
run utilization "${python[@]}" flow/checks/utilization.py "$out/6_final.odb" --target 52
run spare_distance "${python[@]}" flow/checks/spare_distance.py "$out/6_final.odb"
run decap_gaps "${python[@]}" flow/checks/decap_gaps.py "$out/5_1_grt.odb"
run filler_gaps "${python[@]}" flow/checks/decap_gaps.py "$out/6_final.odb" --min-sites 1

# Step 4: pictures
run congestion_map "${python[@]}" flow/congestion_map.py "$out/5_1_grt.odb" \
  "$out/5_1_grt_congestion.rpt" "$reports/5_1_grt_congestion.png"
run layout_image env FLOW_OUT="$out" IMAGE_STAGE=6_final klayout -zz -r flow/layout_image.py
run gds_image env FLOW_OUT="$out" klayout -zz -r flow/gds_image.py

# Step 5: the count; a step without a verdict failed
for name in extraction timing_slow timing_typ timing_fast clock_slow clock_typ clock_fast \
    utilization spare_distance decap_gaps filler_gaps congestion_map layout_image gds_image; do
  if [ "$(cat "$reports/$name.status" 2>/dev/null)" != pass ]; then
    failed=$((failed + 1))
  fi
done
echo "final_reports: $failed failed"
[ "$failed" -eq 0 ]
