"""Spare-cell groups for metal-only changes.

usage: openroad -python flow/spares.py INPUT.odb OUTPUT.odb [--pitch 160] [--radius 120]

A group holds two NAND2, two NOR2, one INV, one MUX2 and one free flop, with
every input on a tie cell. Groups go on a square grid over the rows planned
for standard cells (rows less macros and every placement blockage). A
coverage pass then adds a group wherever a placed standard cell, or a legal
stretch of row (soft-blocked gaps included, where later buffers land), is
still farther than the radius from every group. The
radius stays below the 150 um rule so that the legalizer's moves keep the
rule. The stage that runs this script legalizes the groups
(detailed_placement) and joins their supply pins (global_connect). The
groups leave here dont_touch, and global_connect skips a dont_touch instance
(ODB-0383), so that stage frees them for global_connect and marks them again.
"""
import argparse
import bisect
import math
import os
import re
import sys

import odb

# the group: kind, master, count
GROUP = [
    ("nand2", "sg13g2_nand2_2", 2),
    ("nor2", "sg13g2_nor2_2", 2),
    ("inv", "sg13g2_inv_4", 1),
    ("mux2", "sg13g2_mux2_2", 1),
    ("flop", "sg13g2_dfrbpq_1", 1),
]
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
# inputs held high; every other input is held low
HIGH_INPUTS = {"RESET_B"}
# the kit's fanout limit
TIE_LOADS = 8
PREFIX = "spare_"
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_")
# a planned stretch of row is sampled at this step for the coverage pass
SAMPLE_STEP_UM = 20.0
# candidate spots weighed for each coverage group
CANDIDATES = 40


def fail(message):
    print(f"SPARES error: {message}")
    sys.exit(1)


# Step 1: arguments and database
parser = argparse.ArgumentParser(description="add spare-cell groups to a placed database")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--pitch", type=float, default=160.0, help="grid pitch, um")
parser.add_argument("--radius", type=float, default=120.0,
                    help="largest distance from a standard cell to a group that the coverage pass leaves, um")
arguments = parser.parse_args()

if not os.path.isfile(arguments.input):
    fail(f"no file {arguments.input}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{arguments.input} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

already = [inst.getName() for inst in block.getInsts() if inst.getName().startswith(PREFIX)]
if already:
    fail(f"{len(already)} instances already carry the prefix {PREFIX}, first {already[0]}")

masters = {}
for name in [master for _, master, _ in GROUP] + [TIE_LOW[0], TIE_HIGH[0]]:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"master {name} is not in the database's libraries")

rows = list(block.getRows())
if not rows:
    fail("the block has no rows")
site_width = rows[0].getSite().getWidth()
core = block.getCoreArea()
if core.area() == 0:
    fail("the block has no core area")

# Step 2: the group's cells, and its inputs split over tie nets of at most TIE_LOADS loads
cells = []
for kind, master_name, count in GROUP:
    for index in range(count):
        cells.append((f"{kind}_{index}", masters[master_name]))
low_inputs = []
high_inputs = []
for suffix, master in cells:
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
            continue
        if mterm.getName() in HIGH_INPUTS:
            high_inputs.append((suffix, mterm.getName()))
        else:
            low_inputs.append((suffix, mterm.getName()))
low_nets = [low_inputs[start:start + TIE_LOADS] for start in range(0, len(low_inputs), TIE_LOADS)]
high_nets = [high_inputs[start:start + TIE_LOADS] for start in range(0, len(high_inputs), TIE_LOADS)]
low_ties = [(f"tielo_{index}", masters[TIE_LOW[0]]) for index in range(len(low_nets))]
high_ties = [(f"tiehi_{index}", masters[TIE_HIGH[0]]) for index in range(len(high_nets))]

# Left to right in the row, each tie cell sits before the first cell it holds.
layout = []
placed_ties = set()
for suffix, master in cells:
    for ties, nets in ((low_ties, low_nets), (high_ties, high_nets)):
        for tie, loads in zip(ties, nets):
            if tie[0] not in placed_ties and suffix in [load for load, _ in loads]:
                layout.append(tie)
                placed_ties.add(tie[0])
    layout.append((suffix, master))
group_width = sum(master.getWidth() for _, master in layout)


# Step 3: stretches of row, planned (less macros, pads and every placement
# blockage) and legal (less macros, pads and hard blockages)
class Stretches:
    """The stretches of row that a set of boxes leaves, by row."""

    def __init__(self, boxes):
        self.segments = []
        for row in rows:
            for low, high in self.cut(row.getBBox(), boxes):
                if high - low >= group_width:
                    self.segments.append((row, low, high))
        self.segments.sort(key=lambda segment: (segment[0].getBBox().yMin(), segment[1]))
        self.bottoms = sorted({segment[0].getBBox().yMin() for segment in self.segments})
        self.by_bottom = {}
        for segment in self.segments:
            self.by_bottom.setdefault(segment[0].getBBox().yMin(), []).append(segment)

    @staticmethod
    def cut(box, boxes):
        stretches = [(box.xMin(), box.xMax())]
        for rect in boxes:
            if rect.yMax() <= box.yMin() or rect.yMin() >= box.yMax():
                continue
            kept = []
            for low, high in stretches:
                if rect.xMax() <= low or rect.xMin() >= high:
                    kept.append((low, high))
                    continue
                if rect.xMin() > low:
                    kept.append((low, rect.xMin()))
                if rect.xMax() < high:
                    kept.append((rect.xMax(), high))
            stretches = kept
        return stretches

    def at(self, x, y):
        """The stretch under a point, or None."""
        index = bisect.bisect_right(self.bottoms, y) - 1
        if index < 0:
            return None
        for segment in self.by_bottom[self.bottoms[index]]:
            if y < segment[0].getBBox().yMax() and segment[1] <= x < segment[2]:
                return segment
        return None


fixed_boxes = [inst.getBBox() for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isCore()]
hard_boxes = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
soft_boxes = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
legal = Stretches(fixed_boxes + hard_boxes)
planned = Stretches(fixed_boxes + hard_boxes + soft_boxes)
if not planned.segments:
    fail(f"no planned stretch of row is {group_width / dbu:.2f} um wide")

# Step 4: grid points over the planned rows
pitch = round(arguments.pitch * dbu)
points = []
y = core.yMin() + pitch // 2
while y < core.yMax():
    x = core.xMin() + pitch // 2
    while x < core.xMax():
        segment = planned.at(x, y)
        if segment is not None:
            points.append((x, y, segment))
        x += pitch
    y += pitch
grid_groups = len(points)


# Step 5: coverage of the placed standard cells and of the planned rows
class PointBins:
    """Points binned on a square grid, for searches within a distance."""

    def __init__(self, bin_size):
        self.bin_size = bin_size
        self.bins = {}

    def add(self, point):
        self.bins.setdefault((point[0] // self.bin_size, point[1] // self.bin_size), []).append(point)

    def near(self, x, y, distance):
        reach = math.ceil(distance / self.bin_size)
        column, line = x // self.bin_size, y // self.bin_size
        for bin_x in range(column - reach, column + reach + 1):
            for bin_y in range(line - reach, line + reach + 1):
                for point in self.bins.get((bin_x, bin_y), ()):
                    if (point[0] - x) ** 2 + (point[1] - y) ** 2 <= distance ** 2:
                        yield point


radius = round(arguments.radius * dbu)
groups = PointBins(radius)
for x, y, _ in points:
    groups.add((x, y))

samples = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isCore() and inst.isPlaced() and not NOT_LOGIC.match(master.getName()):
        box = inst.getBBox()
        samples.add(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
if not samples:
    fail("no placed standard cell")
sample_step = round(SAMPLE_STEP_UM * dbu)
# every legal stretch, the soft-blocked gaps between memories included:
# repair and band buffers land there after placement (run 13: 16 cells up
# to 322 um from a group)
for row, low, high in legal.segments:
    centre_y = (row.getBBox().yMin() + row.getBBox().yMax()) // 2
    for x in range(low + sample_step // 2, high, sample_step):
        samples.add((x, centre_y))

open_samples = sorted((sample for sample in samples if not any(groups.near(sample[0], sample[1], radius))),
                      key=lambda sample: (sample[1], sample[0]))
still_open = set(open_samples)
open_bins = PointBins(radius)
for sample in open_samples:
    open_bins.add(sample)


def open_near(x, y, distance):
    return [sample for sample in open_bins.near(x, y, distance) if sample in still_open]


# A group at the first open sample would sit on the edge of its open patch.
# Of a few open samples within the radius, the one that reaches the most
# open samples covers the patch with fewer groups.
left_open = []
for first in open_samples:
    if first not in still_open:
        continue
    nearby = open_near(first[0], first[1], radius)
    reach = open_near(first[0], first[1], 2 * radius)
    best = None
    best_count = -1
    for candidate in nearby[::max(1, len(nearby) // CANDIDATES)]:
        if legal.at(candidate[0], candidate[1]) is None:
            continue
        count = sum(1 for sample in reach
                    if (sample[0] - candidate[0]) ** 2 + (sample[1] - candidate[1]) ** 2 <= radius ** 2)
        if count > best_count:
            best, best_count = candidate, count
    if best is None:
        # a cell off every legal row is a placement fault that no group mends
        left_open.append(first)
        still_open.discard(first)
        continue
    points.append((best[0], best[1], legal.at(best[0], best[1])))
    groups.add(best)
    for sample in open_near(best[0], best[1], radius):
        still_open.discard(sample)
coverage_groups = len(points) - grid_groups

# Step 6: the groups, side by side on the site grid of the row under each point
group_digits = max(3, len(str(len(points) - 1)))
cell_count = 0
for group_index, (x, y, segment) in enumerate(points):
    row, low, high = segment
    group = f"{PREFIX}g{group_index:0{group_digits}d}"
    start = min(max(low, x - group_width // 2), high - group_width)
    start = low + (start - low) // site_width * site_width
    instances = {}
    for suffix, master in layout:
        inst = odb.dbInst_create(block, master, f"{group}_{suffix}")
        if inst is None:
            fail(f"cannot create {group}_{suffix}")
        inst.setOrient(row.getOrient())
        inst.setLocation(start, row.getBBox().yMin())
        inst.setPlacementStatus("PLACED")
        instances[suffix] = inst
        start += master.getWidth()
        cell_count += 1
    for kind, ties, nets, pin in (("lo", low_ties, low_nets, TIE_LOW[1]), ("hi", high_ties, high_nets, TIE_HIGH[1])):
        for net_index, ((tie, _), loads) in enumerate(zip(ties, nets)):
            net = odb.dbNet_create(block, f"{group}_{kind}{net_index}")
            if net is None:
                fail(f"cannot create net {group}_{kind}{net_index}")
            instances[tie].findITerm(pin).connect(net)
            for suffix, load_pin in loads:
                instances[suffix].findITerm(load_pin).connect(net)
    # A dont_touch instance takes no new connection, so the mark comes last.
    # A dont_touch flop stops the clock tree builder, so the flop stays free.
    for suffix, inst in instances.items():
        inst.setDoNotTouch(not suffix.startswith("flop_"))

# Step 7: write
odb.write_db(db, arguments.output)
print(f"SPARES groups {len(points)}: {grid_groups} on the {arguments.pitch:g} um grid, "
      f"{coverage_groups} for coverage within {arguments.radius:g} um")
print(f"SPARES cells {cell_count}: {len(layout)} a group, {len(low_ties) + len(high_ties)} of them tie cells, "
      f"group width {group_width / dbu:.2f} um")
print(f"SPARES tie nets a group: {len(low_nets)} low, {len(high_nets)} high, "
      f"at most {max(len(loads) for loads in low_nets + high_nets)} loads")
print(f"SPARES cells off every legal row, left without a group: {len(left_open)}")
print(f"SPARES wrote {arguments.output}")
