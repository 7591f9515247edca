"""Static IR drop as a picture: the worst drop of the cell supply pins in each
25 um bin of the die, from a voltage file of analyze_power_grid or of
sign-off's ir check.

usage: python3 flow/ir_map.py VOLTAGE.csv SUPPLY_V GROUND|POWER OUT.png
A POWER net's drop is the supply less the pin voltage; a GROUND net's drop is
the pin voltage. Fails on a missing file, a file without the columns
Instance, X location, Y location and Voltage, a row it cannot parse, or a
file with no rows.
"""
import csv
import struct
import sys
import zlib

voltage_path, supply_text, kind, picture_path = sys.argv[1:5]
supply_v = float(supply_text)
if kind not in ("GROUND", "POWER"):
    sys.exit(f"IR_MAP error: net kind {kind} is neither GROUND nor POWER")

# Step 1: the pins' drops
points = []
with open(voltage_path, newline="") as handle:
    reader = csv.DictReader(handle)
    for column in ("X location", "Y location", "Voltage"):
        if reader.fieldnames is None or column not in reader.fieldnames:
            sys.exit(f"IR_MAP error: {voltage_path} has no column '{column}'")
    for number, row in enumerate(reader, start=2):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except (TypeError, ValueError):
            sys.exit(f"IR_MAP error: {voltage_path} line {number} does not parse")
        drop_v = volts if kind == "GROUND" else supply_v - volts
        points.append((x, y, drop_v))
if not points:
    sys.exit(f"IR_MAP error: {voltage_path} has no rows")

# Step 2: worst drop per 25 um bin
bin_um = 25.0
width_um = max(x for x, _, _ in points) + bin_um
height_um = max(y for _, y, _ in points) + bin_um
columns = int(width_um / bin_um) + 1
rows = int(height_um / bin_um) + 1
worst = [[None] * columns for _ in range(rows)]
for x, y, drop_v in points:
    row = int(y / bin_um)
    column = int(x / bin_um)
    if worst[row][column] is None or drop_v > worst[row][column]:
        worst[row][column] = drop_v
peak_v = max(drop_v for _, _, drop_v in points)

# Step 3: picture: white where no pin lies, blue at no drop to red at the
# worst drop of the file
scale = 4
raster = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        drop_v = worst[row][column]
        if drop_v is None:
            pixel = (255, 255, 255)
        else:
            share = drop_v / peak_v if peak_v > 0 else 0.0
            pixel = (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))
        line.extend(bytes(pixel) * scale)
    raster.extend(bytes(line) * scale)


def chunk(kind_code, data):
    body = kind_code + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raster), 9))
png += chunk(b"IEND", b"")
with open(picture_path, "wb") as handle:
    handle.write(png)
print(f"IR_MAP {len(points)} pins, worst drop {1000 * peak_v:.2f} mV ({100 * peak_v / supply_v:.3f}% of {supply_v} V)")
