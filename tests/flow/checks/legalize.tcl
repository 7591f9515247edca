# Supplies and legal rows for a database with spare cells, as the place
# stage gives them. global_connect skips a dont_touch instance (ODB-0383), so
# the spare cells are freed for it and marked again after it, the flop
# excepted.
# usage: CHECKS_IN=IN.odb CHECKS_OUT=OUT.odb openroad -exit -threads 4 tests/flow/checks/legalize.tcl
read_db $::env(CHECKS_IN)

set spares [get_cells -quiet spare_*]
if {[llength $spares] == 0} {
  puts "LEGALIZE error: no spare cell in $::env(CHECKS_IN)"
  exit 1
}
unset_dont_touch $spares
source flow/supplies.tcl
set_dont_touch [get_cells spare_* -filter "ref_name != sg13g2_dfrbpq_1"]

set_placement_padding -global -left 1 -right 1
set start [clock milliseconds]
detailed_placement
puts "LEGALIZE detailed_placement [expr {([clock milliseconds] - $start) / 1000.0}] s"
check_placement -verbose

write_db $::env(CHECKS_OUT)
