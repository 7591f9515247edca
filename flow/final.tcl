# Filler, supplies and the final database, DEF and netlist.
source flow/load_corners.tcl

# Step 1: filler in every row gap that decap left (gaps under four sites)
filler_placement $fill_cells
global_connect
check_placement -verbose

# Step 2: port pins on Metal5. The bond pad and the pad cell's pad pin
# carry the same shape on every layer from Metal2 to TopMetal2; the port is
# declared on Metal5, the top signal layer (requirements, Implementation),
# at the same place over the bond pad. Supply ports stay where they are.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  # supply ports stay on TopMetal2, where the grid feeds from the pads
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$box
    $bpin setPlacementStatus FIRM
  }
  incr moved
}
puts "final: $moved port pins moved from TopMetal2 to Metal5"

# Step 3: save. The DEF is written before any extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
report_design_area
