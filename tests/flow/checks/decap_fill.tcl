# Decap in every row gap that takes one, as a stage before detailed routing
# would place it; the gaps below the smallest decap stay for filler.
# filler_placement stops on a gap that its masters cannot close exactly
# (DPL-0002), and decap alone (7 and 4 sites) leaves gaps of 1 to 3 sites.
# So the filler cells go in with the decap and come out again.
# usage: CHECKS_IN=IN.odb CHECKS_OUT=OUT.odb openroad -exit -threads 4 tests/flow/checks/decap_fill.tcl
source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
read_db $::env(CHECKS_IN)

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set decap_before [llength [instances_of sg13g2_decap_*]]
set fill_before [llength [instances_of sg13g2_fill_*]]
set start [clock milliseconds]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# the filler cells belong after routing
set fills [instances_of sg13g2_fill_*]
foreach inst $fills {
  odb::dbInst_destroy $inst
}
set decaps [expr {[llength [instances_of sg13g2_decap_*]] - $decap_before}]
puts "DECAP_FILL filler_placement $seconds s, $decaps decap cells placed, [expr {[llength $fills] - $fill_before}] filler cells placed and removed"

write_db $::env(CHECKS_OUT)
