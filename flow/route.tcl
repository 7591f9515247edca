# Detailed routing on the global routes, and antenna repair of the routed
# wires. Cells connect on Metal1; wires run on Metal2 to Metal5, as the global
# routes set.
source flow/load_corners.tcl

# Step 1: detailed routing with a fixed seed, so that a run repeats
set route_args [list \
  -output_drc $out/5_2_route_drc.rpt \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_args

# Step 2: antennas on the routed wires. Each repair reroutes the nets it
# touched; two rounds at most.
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
