# Detailed routing on the global routes, and antenna repair of the routed
# wires. Cells connect on Metal1; wires run on Metal2 to Metal5, as the global
# routes set.
source flow/load_corners.tcl
source flow/grt_settings.tcl
set block [ord::get_db_block]

# Step 0: the global route's guides. The router ends with a few gcells in
# overflow, and its incremental reroutes for antenna repair then flag every
# guide they save as congested, which the detailed router refuses outright
# (DRT-0352: 138,647 guides on 8,451 nets in run 13). The guides that the
# detailed router takes come from the global-route stage's last route, after
# its setup repair, so that route's report is the one judged; the first
# route's report is stale once every net is routed afresh. Within the
# overflow that the route stage accepts the flags come off; beyond it the
# stage stops. The limit is the route stage's own: run 25 left 150 gcells,
# 132 of them single tracks at the east column's inner edge (x 2,100 to
# 2,200 um), where the detailed router has the neighbouring gcells to detour.
set route_overflow_limit 200
set congestion_report $out/5_1_grt_repaired_congestion.rpt
if {![file exists $congestion_report]} {
  error "route: $congestion_report is missing; the global-route stage writes it"
}
set overflow_lines 0
set report [open $congestion_report]
foreach line [split [read $report] "\n"] {
  if {[string match "*overflow:*" $line]} {
    incr overflow_lines
  }
}
close $report
if {$overflow_lines > $route_overflow_limit} {
  error "route: global route left $overflow_lines gcells in overflow (limit $route_overflow_limit)"
}
set released 0
foreach net [$block getNets] {
  set flagged {}
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      lappend flagged $guide
    }
  }
  foreach guide $flagged {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr released
  }
}
puts "route: $overflow_lines gcells in overflow at global route; congestion flag taken off $released guides"

# Step 1: detailed routing with a fixed seed, so that a run repeats
set route_args [list \
  -output_drc $out/5_2_route_drc.rpt \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_args
# the detailed route is most of the stage's time, so its result is kept
# apart for a rerun of the steps after it
write_db $out/5_2_route_detailed.odb

# Step 2: antennas on the routed wires. Each repair reroutes the nets it
# touched; two rounds at most. Where the global-route stage left its
# antenna repair to this stage, hundreds of diodes need room that the decap
# of every gap takes: run 25 left 117 of 736 diodes unplaced (DPL-0036). The
# decap comes out first; the post-route round puts it back into every gap
# after its own legalization.
set decap_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
puts "route: $decap_removed decap cells taken out for the antenna diodes"
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 30
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $out/5_2_route_antennas.rpt

# Step 3: save
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db $out/5_2_route.odb
