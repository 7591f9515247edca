"""Nets that cross the inner edge of the east memory column, by pin channel
and by the kind of net, on one database.

Usage: openroad -python runs/mouth_crossings.py DATABASE.odb [EDGE_UM]

A net crosses a channel's mouth when it has a pin more than 10 um west of
the column's inner edge and a pin east of it within the channel's rows.
Pins are taken at their instance's centre. The channels are found from
the east column's macros: two macros whose pin edges face each other
bound one channel.
"""
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# channels: the gaps between consecutive east macros, named by the pair
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() / dbu, box.yMin() / dbu, box.yMax() / dbu, inst.getName().split(".")[1]))
east_x = max(macro[0] for macro in macros)
east = sorted((macro for macro in macros if macro[0] == east_x), key=lambda macro: -macro[1])
edge = float(sys.argv[2]) if len(sys.argv) > 2 else east_x
channels = {}
for upper, lower in zip(east, east[1:]):
    channels[f"{upper[3]}/{lower[3]}"] = (lower[2], upper[1])
if not channels:
    sys.exit("mouth_crossings: no east column found")


def kind_of(name):
    if name.startswith("clknet"):
        return "clock"
    if name.startswith("band_split"):
        return "band buffer"
    if name.startswith("net"):
        return "repair buffer"
    if name.startswith("_"):
        return "synthesized gate"
    return "named signal"


crossings = collections.Counter()
kinds = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    west = [point for point in points if point[0] < edge - 10]
    if not west:
        continue
    for name, (low, high) in channels.items():
        if any(point[0] > edge and low <= point[1] <= high for point in points):
            crossings[name] += 1
            kinds[(name, kind_of(net.getName()))] += 1

print(f"mouth_crossings: {sys.argv[1]}, inner edge x {edge:.2f} um")
print("| Channel | Rows (um) | Height (um) | Nets | Named | Synthesized gates | Repair buffers | Band buffers | Clock |")
print("|---|---|---|---|---|---|---|---|---|")
for name, (low, high) in channels.items():
    row = [kinds[(name, kind)] for kind in ("named signal", "synthesized gate", "repair buffer", "band buffer", "clock")]
    print(f"| {name} | {low:.1f} to {high:.1f} | {high - low:.1f} | {crossings[name]} | " + " | ".join(str(value) for value in row) + " |")
