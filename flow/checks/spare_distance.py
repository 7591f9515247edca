"""Distance from each standard cell to the nearest spare cell.

usage: openroad -python flow/checks/spare_distance.py DB.odb [--limit 150]

Every placed standard cell other than fill, decap, tie and spare cells needs a
spare cell (an instance named spare_*) within the limit, centre to centre.
Exit 1 when a cell is farther, when the database holds no spare cell or no
cell to check, or when a standard cell is not placed.
"""
import argparse
import math
import os
import re
import sys

import odb

SPARE_PREFIX = "spare_"
NOT_CHECKED = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|tielo|tiehi)$")


def fail(message):
    print(f"SPARE_DISTANCE FAIL: {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Step 1: arguments and database
parser = argparse.ArgumentParser(description="nearest spare cell of every standard cell")
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=150.0, help="largest distance to a spare cell, um")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    fail(f"no file {arguments.database}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{arguments.database} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Step 2: spare cells and the cells to check
spares = []
checked = []
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    if inst.getName().startswith(SPARE_PREFIX):
        spares.append(centre(inst))
    elif not NOT_CHECKED.match(master.getName()):
        checked.append(inst)
if unplaced:
    fail(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
if not spares:
    fail("the database holds no spare cell")
if not checked:
    fail("the database holds no standard cell to check")

# Step 3: spare cells binned on a square grid
bin_size = max(1, round(arguments.limit * dbu / 2))
bins = {}
for x, y in spares:
    bins.setdefault((x // bin_size, y // bin_size), []).append((x, y))
first_column = min(column for column, _ in bins)
last_column = max(column for column, _ in bins)
first_line = min(line for _, line in bins)
last_line = max(line for _, line in bins)


def nearest(x, y):
    """Squared distance to the nearest spare cell, searched ring by ring of bins."""
    column, line = x // bin_size, y // bin_size
    # the ring that reaches the farthest bin holding a spare cell
    last_ring = max(abs(column - first_column), abs(column - last_column),
                    abs(line - first_line), abs(line - last_line))
    best = None
    for ring in range(last_ring + 1):
        # a spare cell in this ring or beyond lies at least ring - 1 bins away
        if best is not None and ring > 1 and best <= ((ring - 1) * bin_size) ** 2:
            break
        for bin_x in range(column - ring, column + ring + 1):
            for bin_y in range(line - ring, line + ring + 1):
                if max(abs(bin_x - column), abs(bin_y - line)) != ring:
                    continue
                for spare_x, spare_y in bins.get((bin_x, bin_y), ()):
                    distance = (spare_x - x) ** 2 + (spare_y - y) ** 2
                    if best is None or distance < best:
                        best = distance
    return best


# Step 4: the distance of every checked cell
limit = arguments.limit * dbu
worst = None
worst_inst = None
over = 0
for inst in checked:
    x, y = centre(inst)
    distance = math.sqrt(nearest(x, y))
    if distance > limit:
        over += 1
    if worst is None or distance > worst:
        worst, worst_inst = distance, inst

# Step 5: verdict
x, y = centre(worst_inst)
print(f"SPARE_DISTANCE cells checked {len(checked)}, spare cells {len(spares)}")
print(f"SPARE_DISTANCE worst {worst_inst.getName()} ({worst_inst.getMaster().getName()}) "
      f"at ({x / dbu:.2f}, {y / dbu:.2f}) um: {worst / dbu:.1f} um, limit {arguments.limit:g} um")
if over:
    fail(f"{over} cells farther than {arguments.limit:g} um from a spare cell")
print("SPARE_DISTANCE pass")
