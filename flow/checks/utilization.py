"""Utilization of the core: standard cells and macros over the core area.

usage: openroad -python flow/checks/utilization.py DB.odb [--target 52] [--max PCT]

Standard cells count without fill and decap; spare, tie, buffer and clock
cells count. Macros are the BLOCK instances (the SRAMs). With --target, the
square core that gives that utilization is sized as the floorplan sizes it:
the side is a multiple of the site width in x and of the row height in y, and
the die side is the core plus the pad ring on each side, rounded up to 1 um
(Floorplan and clocking, Sizes). Exit 1 on a database without a core area or
without a placed standard cell, and with --max, on a utilization above it.
"""
import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# Step 1: arguments, settings and database
parser = argparse.ArgumentParser(description="standard cells and macros over the core area")
parser.add_argument("database")
parser.add_argument("--target", type=float, help="utilization to size a square core for, percent")
parser.add_argument("--max", type=float, help="largest utilization that passes, percent")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    fail(f"no file {arguments.database}")
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")
ring_settings = ("bondpad_um", "seal_offset_um", "pad_depth_um", "pad_to_core_um")
margin_um = sum(float(design.evalTclString(f"set {name}")) for name in ring_settings)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
if core.area() == 0:
    fail("the block has no core area")

# Step 2: areas
cell_area = 0
cells = 0
placed_cells = 0
macro_area = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isCore() and not NOT_COUNTED.match(master.getName()):
        cell_area += area
        cells += 1
        placed_cells += inst.isPlaced()
    elif master.getType() == "BLOCK":
        macro_area += area
        macros += 1
if placed_cells == 0:
    fail(f"no placed standard cell ({cells} standard cells in all)")


def square_microns(value):
    return value / dbu / dbu


utilization = 100 * (cell_area + macro_area) / core.area()
print(f"UTILIZATION standard cells {square_microns(cell_area):,.0f} um2 ({cells} cells, {placed_cells} placed)")
print(f"UTILIZATION macros {square_microns(macro_area):,.0f} um2 ({macros} macros)")
print(f"UTILIZATION core {square_microns(core.area()):,.0f} um2 "
      f"({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um)")
print(f"UTILIZATION {utilization:.2f}%")

# Step 3: the square core and the die for a target utilization
if arguments.target is not None:
    if not 0 < arguments.target <= 100:
        fail(f"--target {arguments.target:g} is not a percentage above 0")
    rows = list(block.getRows())
    if not rows:
        fail("the block has no rows, so no site grid to size a core on")
    site_width = rows[0].getSite().getWidth() / dbu
    row_height = rows[0].getSite().getHeight() / dbu
    side = math.sqrt(square_microns(cell_area + macro_area) / (arguments.target / 100))
    core_width = snap_up(side, site_width)
    core_height = snap_up(side, row_height)
    die = math.ceil(max(core_width, core_height) + 2 * margin_um - 1e-9)
    print(f"UTILIZATION target {arguments.target:g}%: core {core_width:.2f} x {core_height:.2f} um "
          f"(site {site_width:g} um, row {row_height:g} um), die {die} x {die} um "
          f"(core plus 2 x {margin_um:g} um)")

# Step 4: verdict
if arguments.max is not None and utilization > arguments.max:
    fail(f"utilization {utilization:.2f}% is above {arguments.max:g}%")
print("UTILIZATION pass")
