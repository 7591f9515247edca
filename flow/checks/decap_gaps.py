"""Empty gaps in the rows, for decap before detailed routing.

usage: openroad -python flow/checks/decap_gaps.py DB.odb [--min-sites 4]

Every gap of min-sites or more between placed cells, or between a row's end
and its first or last cell, must hold decap; the gaps below that take filler
after routing. The parts of a row under a macro, a pad or a hard placement
blockage are no gap. Exit 1 on an empty gap of min-sites or more, on a
database without rows, and on a standard cell that is not placed.
"""
import argparse
import bisect
import os
import sys

import odb


def fail(message):
    print(f"DECAP_GAPS FAIL: {message}")
    sys.exit(1)


def merged(intervals):
    """Sorted intervals with overlapping and touching ones joined."""
    joined = []
    for low, high in sorted(intervals):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


# Step 1: arguments and database
parser = argparse.ArgumentParser(description="empty gaps of the rows, in sites")
parser.add_argument("database")
parser.add_argument("--min-sites", type=int, default=4, help="smallest gap that must hold decap, sites")
arguments = parser.parse_args()
if arguments.min_sites < 1:
    fail("--min-sites must be 1 or more")

if not os.path.isfile(arguments.database):
    fail(f"no file {arguments.database}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{arguments.database} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
if not rows:
    fail("the block has no rows")
row_bottoms = [row.getBBox().yMin() for row in rows]
tallest_row = max(row.getBBox().dy() for row in rows)


def rows_under(box):
    """The rows that a box overlaps in y."""
    first = bisect.bisect_left(row_bottoms, box.yMin() - tallest_row)
    found = []
    for row in rows[first:]:
        row_box = row.getBBox()
        if row_box.yMin() >= box.yMax():
            break
        if row_box.yMax() > box.yMin() and row_box.xMax() > box.xMin() and row_box.xMin() < box.xMax():
            found.append(row)
    return found


# Step 2: what covers each row: cells, and what blocks it: macros, pads, hard blockages
covered = {row.getName(): [] for row in rows}
blocked = {row.getName(): [] for row in rows}
unplaced = []
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isCore():
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        cells += 1
        target = covered
    elif inst.isPlaced():
        target = blocked
    else:
        continue
    box = inst.getBBox()
    for row in rows_under(box):
        target[row.getName()].append((box.xMin(), box.xMax()))
hard_blockages = 0
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    hard_blockages += 1
    box = blockage.getBBox()
    for row in rows_under(box):
        blocked[row.getName()].append((box.xMin(), box.xMax()))
if unplaced:
    fail(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")

# Step 3: the gaps of each row, in whole sites
gaps = 0
empty = 0
largest = None
rows_blocked = 0
for row in rows:
    row_box = row.getBBox()
    site = row.getSite().getWidth()
    if blocked[row.getName()]:
        rows_blocked += 1
    taken = merged(covered[row.getName()] + blocked[row.getName()])
    edge = row_box.xMin()
    stretches = []
    for low, high in taken:
        if low > edge:
            stretches.append((edge, min(low, row_box.xMax())))
        edge = max(edge, high)
    if edge < row_box.xMax():
        stretches.append((edge, row_box.xMax()))
    for low, high in stretches:
        sites = (high - low) // site
        if sites < 1:
            continue
        gaps += 1
        if sites >= arguments.min_sites:
            empty += 1
        if largest is None or sites > largest[0]:
            largest = (sites, row.getName(), low, high)

# Step 4: verdict
print(f"DECAP_GAPS rows {len(rows)}, {rows_blocked} of them cut by a macro, pad or hard blockage "
      f"({hard_blockages} hard blockages); placed standard cells {cells}")
print(f"DECAP_GAPS gaps checked {gaps}; gaps of {arguments.min_sites} sites or more: {empty}")
if largest is None:
    print("DECAP_GAPS largest empty gap: none")
else:
    sites, row_name, low, high = largest
    print(f"DECAP_GAPS largest empty gap {sites} sites in {row_name}, "
          f"x {low / dbu:.2f} to {high / dbu:.2f} um")
if empty:
    fail(f"{empty} empty gaps of {arguments.min_sites} sites or more")
print("DECAP_GAPS pass")
