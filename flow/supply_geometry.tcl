# Geometry of a supply net, as the grid solver builds its network from it:
# the net's special wiring and the pins of its instance and block terminals.
#
# write_supply_geometry BLOCK NET FILE writes one CSV line per shape, in um:
#   Kind,Layer0,Layer1,X0,Y0,X1,Y1,Cuts
# Kinds:
#   wire       a special-wire box on a routing layer
#   enclosure  the metal of a special via on one of its two routing layers
#   pin        a pin shape of an instance terminal or a block terminal
#   via        a special via: its bounding box, its bottom and top routing
#              layers and its number of cut shapes
# A shape on one layer has Layer0 equal to Layer1 and an empty Cuts field.
# A via has its bottom layer in Layer0 and its top layer in Layer1.
# Returns the number of lines. Raises an error on a shape the file cannot
# carry: a pin made of a via, or a special wire with 45 degree edges.

proc supply_geometry_line {file kind layer0 layer1 rect_um cuts} {
  lassign $rect_um x0 y0 x1 y1
  puts $file [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%s" \
    $kind $layer0 $layer1 $x0 $y0 $x1 $y1 $cuts]
}

proc supply_geometry_um {dbu x0 y0 x1 y1} {
  return [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# a special via's boxes lie relative to its origin
proc supply_geometry_via {file dbu sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    error "a special via at ([$sbox xMin], [$sbox yMin]) has no via definition"
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  lassign [$sbox getViaXY] origin_x origin_y
  set cuts 0
  set lines 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      continue
    }
    set rect [supply_geometry_um $dbu \
      [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    set name [$layer getName]
    supply_geometry_line $file enclosure $name $name $rect ""
    incr lines
  }
  if {$cuts == 0} {
    error "via [$via getName] has no cut shape"
  }
  set rect [supply_geometry_um $dbu [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  supply_geometry_line $file via $bottom $top $rect $cuts
  return [expr {$lines + 1}]
}

proc write_supply_geometry {block net_name file_name} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "net $net_name is not in the block"
  }
  set file [open $file_name w]
  puts $file "Kind,Layer0,Layer1,X0,Y0,X1,Y1,Cuts"
  set lines 0

  # Step 1: the special wiring, its boxes and its vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        incr lines [supply_geometry_via $file $dbu $sbox]
        continue
      }
      if {[$sbox getDirection] eq "OCTILINEAR"} {
        error "$net_name has a special wire with 45 degree edges at ([$sbox xMin], [$sbox yMin])"
      }
      set layer [$sbox getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [supply_geometry_um $dbu [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      supply_geometry_line $file wire [$layer getName] [$layer getName] $rect ""
      incr lines
    }
  }

  # Step 2: pins of placed instances, in the block's coordinates. The solver
  # merges them with the wiring, so a segment can run in a pin alone: the
  # srams' Metal4 pins and the pad ring's rails.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} {
          error "pin [$inst getName]/[[$iterm getMTerm] getName] holds a via"
        }
      }
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set rect_um [supply_geometry_um $dbu [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      supply_geometry_line $file pin [$layer getName] [$layer getName] $rect_um ""
      incr lines
    }
  }

  # Step 3: pins of the block terminals
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia]} {
          error "block pin of $net_name holds a via"
        }
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [supply_geometry_um $dbu [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        supply_geometry_line $file pin [$layer getName] [$layer getName] $rect ""
        incr lines
      }
    }
  }
  close $file
  return $lines
}
