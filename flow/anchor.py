"""Anchors in the memory columns, ahead of global placement.

The strips block Metal2 to Metal4, so the only vertical wires across a
column run in its channels and gaps. A net between two places of one column
that a strip separates must leave the column, run along the centre column
and come back; the global router left such nets in overflow over the
strips (runs 9 to 11). The placer sees no strip between two rows and puts
logic on both sides of one.

So the columns hold only what belongs there, placed here by rule:
- each memory slice's registers, clock gates and tie cells in the half of
  its pair's pin channel next to its own strip, at the x of the memory pins
  they drive or read;
- the sample port's registers in the west gap that faces the sample pads.

The symbol port's registers stay in the centre column: its pads span the
east edge, and from a channel their nets ran along the pad ring over the
strips (run 12).

Global placement then sees both columns as hard blockages, so every other
cell lands in the centre column, and each net from a column leaves it
sideways through a channel or gap mouth. The placement stage takes the
blockages off and sets the anchors PLACED again after global placement
(the release script written here), so that later buffers may sit beside
the cells that they drive.

Usage: anchor.py IN.odb OUT.odb RELEASE.tcl
"""
import math
import re
import sys

import odb
from openroad import Design, Tech

in_db, out_db, release_tcl = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} flow_result") != "0":
        sys.exit(f"ANCHOR error in '{command[:80]}': {design.evalTclString('set flow_result')}")
    return design.evalTclString("set flow_result")


def setting_list(name):
    return tcl(f'join ${name} "\\n"').split("\n")


tcl("source flow/settings.tcl")
halo = int(float(tcl("set macro_halo_um")) * dbu)
open_gaps = setting_list("open_gaps")
open_gaps = list(zip(open_gaps[0::2], (int(index) for index in open_gaps[1::2])))
if len(open_gaps) != 1 or open_gaps[0][0] != "west":
    sys.exit(f"ANCHOR error: the sample port needs one open west gap, settings give {open_gaps}")
sample_gap = open_gaps[0][1]

# Nets this large (clocks, resets, scan and test enables) say nothing about
# where a cell belongs.
NET_PIN_LIMIT = 24

# Step 1: geometry. Strips by column, north to south; consecutive two form a
# pair around one pin channel.
core = block.getCoreArea()
middle_x = (core.xMin() + core.xMax()) // 2
macros = {}
columns = {"west": [], "east": []}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = re.search(r"^u_core\.u_sram_(\w+)\.u_macro$", inst.getName())
    if match is None:
        sys.exit(f"ANCHOR error: block {inst.getName()} is not a slice's u_macro")
    macros[match.group(1)] = inst
    box = inst.getBBox()
    columns["west" if box.xMax() < middle_x else "east"].append(inst)
for strips in columns.values():
    strips.sort(key=lambda inst: -inst.getBBox().yMax())
    if len(strips) % 2:
        sys.exit("ANCHOR error: a column holds an odd number of strips")

west_inner = max(inst.getBBox().xMax() for inst in columns["west"]) + halo
east_inner = min(inst.getBBox().xMin() for inst in columns["east"]) - halo
column_x = {"west": (core.xMin(), west_inner), "east": (east_inner, core.xMax())}

# row segments, cut around the macros and their halos
site_width = None
rows = []
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite()
    if site_width is None:
        site_width = site.getWidth()
    rows.append({
        "row": row,
        "x": box.xMin(),
        "y": box.yMin(),
        "height": box.dy(),
        "sites": row.getSiteCount(),
        "used": bytearray(row.getSiteCount()),
    })


def rows_within(x_low, x_high, y_low, y_high):
    """Row segments inside the box, each with its window of sites."""
    found = []
    for row in rows:
        if row["y"] < y_low or row["y"] + row["height"] > y_high:
            continue
        first = max(0, math.ceil((x_low - row["x"]) / site_width))
        last = min(row["sites"], math.floor((x_high - row["x"]) / site_width))
        if last - first > 0:
            found.append((row, first, last))
    if not found:
        sys.exit(f"ANCHOR error: no rows in ({x_low}, {y_low}) - ({x_high}, {y_high})")
    return found


# regions: each slice's half channel and the sample gap
regions = {}
for column, strips in columns.items():
    x_low, x_high = column_x[column]
    for pair in range(len(strips) // 2):
        upper, lower = strips[2 * pair], strips[2 * pair + 1]
        top = upper.getBBox().yMin()
        bottom = lower.getBBox().yMax()
        half = (top + bottom) // 2
        for inst, (y_low, y_high) in ((upper, (half, top)), (lower, (bottom, half))):
            name = re.search(r"u_sram_(\w+)\.", inst.getName()).group(1)
            regions[name] = {
                "rows": rows_within(x_low, x_high, y_low, y_high),
                "box": (x_low, y_low, x_high, y_high),
                "mouth_x": x_high if column == "west" else x_low,
            }
west = columns["west"]
gap_top = west[2 * sample_gap - 1].getBBox().yMin()
gap_bottom = west[2 * sample_gap].getBBox().yMax()
regions["sample"] = {
    "rows": rows_within(*column_x["west"], gap_bottom, gap_top),
    "box": (column_x["west"][0], gap_bottom, column_x["west"][1], gap_top),
    "mouth_x": column_x["west"][1],
}

# Step 2: the anchored cells of each region, by name
members = {region: [] for region in regions}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if master.isBlock() or not master.isCore():
        continue
    match = re.match(r"^u_core\.u_sram_(\w+)\.", name)
    if match and match.group(1) in regions:
        members[match.group(1)].append(inst)
    elif re.match(r"^u_core\.(u_smp_rx|u_smp_reset_sync|u_smp_clock_mux)\b", name):
        members["sample"].append(inst)
for region, insts in members.items():
    if not insts:
        sys.exit(f"ANCHOR error: no cells for region {region}")


# Step 3: targets. A cell goes to the mean of the macro and pad pins it
# shares a net with, else to the mean of the anchors it shares a net with,
# else to its region's mouth.
def pin_centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def neighbours(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > NET_PIN_LIMIT:
            continue
        for other in net.getITerms():
            if other.getInst() != inst:
                yield other


def clip(value, low, high):
    return min(max(value, low), high)


targets = {}
for region, insts in members.items():
    x_low, y_low, x_high, y_high = regions[region]["box"]
    for inst in insts:
        points = [pin_centre(other) for other in neighbours(inst)
                  if other.getInst().getMaster().isBlock() or other.getInst().getMaster().isPad()]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            targets[inst.getName()] = (clip(x, x_low, x_high), clip(y, y_low, y_high))
    for inst in insts:
        if inst.getName() in targets:
            continue
        points = [targets[other.getInst().getName()] for other in neighbours(inst)
                  if other.getInst().getName() in targets]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
        else:
            x = regions[region]["mouth_x"]
            y = (y_low + y_high) / 2
        targets[inst.getName()] = (x, y)


# Step 4: pack each region's cells into free sites nearest their targets,
# one site of padding either side as the detailed placer keeps.
def place(inst, region):
    tx, ty = targets[inst.getName()]
    width = math.ceil(inst.getMaster().getWidth() / site_width) + 2
    free = bytes(width)
    best = None
    for row, first, last in regions[region]["rows"]:
        if last - first < width:
            continue
        row_y = row["y"] + row["height"] / 2
        site = int(round((tx - row["x"]) / site_width - width / 2))
        site = clip(site, first, last - width)
        candidates = (row["used"].find(free, site, last), row["used"].rfind(free, first, site + width))
        for start in candidates:
            if start < 0:
                continue
            x = row["x"] + (start + 1) * site_width
            cost = abs(x - tx) + abs(row_y - ty)
            if best is None or cost < best[0]:
                best = (cost, row, start)
    if best is None:
        sys.exit(f"ANCHOR error: region {region} is full at {inst.getName()}")
    _, row, start = best
    row["used"][start:start + width] = b"\x01" * width
    inst.setOrient(row["row"].getOrient())
    inst.setLocation(row["x"] + (start + 1) * site_width, row["y"])
    inst.setPlacementStatus("FIRM")


order = list(regions)
anchored = []
for region in order:
    for inst in sorted(members[region], key=lambda inst: targets[inst.getName()][0]):
        place(inst, region)
        anchored.append(inst.getName())
    print(f"ANCHOR region {region}: {len(members[region])} cells")

# Step 5: both columns as hard blockages for global placement
blockages = []
for column in ("west", "east"):
    x_low, x_high = column_x[column]
    odb.dbBlockage_create(block, x_low, core.yMin(), x_high, core.yMax())
    blockages.append((x_low, core.yMin(), x_high, core.yMax()))

# Step 6: the release script that the placement stage sources after global
# placement, and the database
with open(release_tcl, "w") as release:
    release.write("# Generated by flow/anchor.py: the column blockages and anchors that\n")
    release.write("# global placement keeps fixed.\n")
    release.write("set anchor_blockages {\n")
    for box in blockages:
        release.write("  {" + " ".join(str(value) for value in box) + "}\n")
    release.write("}\n")
    release.write("set anchor_insts {\n")
    for name in anchored:
        release.write("  {" + name + "}\n")
    release.write("}\n")
design.writeDb(out_db)
print(f"ANCHOR done: {len(anchored)} cells anchored, {len(blockages)} column blockages")
