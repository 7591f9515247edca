"""Detoured nets of a routed database: signal nets whose routed wire is
over 800 um and over twice the half perimeter of their pins' cells, by
region of the die, with the longest 20 by ratio.

Usage: openroad -python -exit runs/routed_detours.py DATABASE.odb
A database without routed wires stops the script.
"""
import collections
import sys

import odb

EAST_EDGE = (2050.0, 2250.0)  # um, the east column's inner edge
WEST_EDGE = (1050.0, 1250.0)  # um, the west column's inner edge

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def region(xs):
    if max(xs) > EAST_EDGE[0] and min(xs) < EAST_EDGE[1]:
        return "east column's inner edge"
    if max(xs) > WEST_EDGE[0] and min(xs) < WEST_EDGE[1]:
        return "west column's inner edge"
    if min(xs) >= WEST_EDGE[1] and max(xs) <= EAST_EDGE[0]:
        return "centre column"
    return "elsewhere"


routed = 0
count = collections.Counter()
extra = collections.Counter()
listed = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    length = wire.getLength() / units
    if length <= 800.0:
        continue
    xs = [term.getInst().getLocation()[0] / units for term in net.getITerms()]
    ys = [term.getInst().getLocation()[1] / units for term in net.getITerms()]
    if not xs:
        continue
    span = max(xs) - min(xs) + max(ys) - min(ys)
    if length <= 2.0 * max(span, 1.0):
        continue
    where = region(xs)
    count[where] += 1
    extra[where] += length - span
    listed.append((length / max(span, 1.0), length, span, net.getName()))

if routed == 0:
    sys.exit(f"routed_detours: {sys.argv[1]} has no routed signal net")
print(f"{sys.argv[1]}: {routed} routed signal nets, {sum(count.values())} detoured")
for where in sorted(count, key=lambda key: -count[key]):
    print(f"  {where}: {count[where]} nets, {extra[where] / 1000.0:.1f} mm of wire over their spans")
print("  longest by ratio (ratio, routed um, span um, net):")
for ratio, length, span, name in sorted(listed, reverse=True)[:20]:
    print(f"    {ratio:5.1f} {length:7.0f} {span:6.0f} {name}")
