"""Global-route overflow as a picture: the router's congestion report over the
die, with macros grey and pads dark.

usage: openroad -python flow/congestion_map.py DB.odb CONGESTION.rpt OUT.png
Fails on a missing report and on one that it cannot parse; an empty report
is a route with no overflow.
"""
import re
import struct
import sys
import zlib

import odb

database_path, report_path, picture_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Step 1: overflow per 25 um bin
bin_um = 25.0
die = block.getDieArea()
columns = int(die.dx() / dbu / bin_um) + 1
rows = int(die.dy() / dbu / bin_um) + 1
overflow = [[0] * columns for _ in range(rows)]
entry = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
with open(report_path) as handle:
    text = handle.read()
entries = entry.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"CONGESTION error: parsed {len(entries)} of {text.count('violation type:')} entries")
# The router leaves the report empty when no gcell overflows; any other text
# must parse.
if not entries and text.strip():
    sys.exit("CONGESTION error: the report has text but no entries")
total = 0
for capacity, usage, amount, x, y in entries:
    row = min(rows - 1, int(float(y) / bin_um))
    column = min(columns - 1, int(float(x) / bin_um))
    overflow[row][column] += int(amount)
    total += int(amount)

# Step 2: macros and pads
macro = [[False] * columns for _ in range(rows)]
pad = [[False] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    grid = macro if master.isBlock() else pad if master.isPad() else None
    if grid is None:
        continue
    for row in range(int(box.yMin() / dbu / bin_um), min(rows, int(box.yMax() / dbu / bin_um) + 1)):
        for column in range(int(box.xMin() / dbu / bin_um), min(columns, int(box.xMax() / dbu / bin_um) + 1)):
            grid[row][column] = True

# Step 3: picture: white none, yellow to red at 20 or more a bin
scale = 4
raster = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        amount = overflow[row][column]
        if amount > 0:
            share = min(amount, 20) / 20.0
            pixel = (255, int(220 * (1 - share)), 0)
        elif macro[row][column]:
            pixel = (150, 150, 150)
        elif pad[row][column]:
            pixel = (40, 40, 40)
        else:
            pixel = (255, 255, 255)
        line.extend(bytes(pixel) * scale)
    raster.extend(bytes(line) * scale)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raster), 9))
png += chunk(b"IEND", b"")
with open(picture_path, "wb") as handle:
    handle.write(png)
print(f"CONGESTION {len(entries)} congested gcells, total overflow {total}")
