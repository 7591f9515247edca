source flow/load.tcl

# global placement with timing; the memory columns are hard blockages here
# and their anchors fixed (flow/anchor.py)
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Release the columns: the blockages go, and the anchors become movable
# again for legalisation and the later stages.
set block [ord::get_db_block]
source $out/3_0_anchor_release.tcl
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft] && $corners in $anchor_blockages} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released != [llength $anchor_blockages]} {
  error "global place: released $released of [llength $anchor_blockages] column blockages"
}
foreach name $anchor_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "global place: no anchored instance $name"
  }
  $inst setPlacementStatus PLACED
}
puts "global place: [llength $anchor_insts] anchors released, $released column blockages taken off"

# buffers from the timing-driven repair get their supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/3_1_global_place.odb
