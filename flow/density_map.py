import os
import struct
import zlib

from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/3_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# bins of 10 um over the die
bin_um = 25.0
die = block.getDieArea()
columns = int(die.dx() / dbu / bin_um) + 1
rows = int(die.dy() / dbu / bin_um) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
macro = [[False] * columns for _ in range(rows)]
pad = [[False] * columns for _ in range(rows)]


def bins_of(box):
    for row in range(int(box.yMin() / dbu / bin_um), min(rows, int(box.yMax() / dbu / bin_um) + 1)):
        for column in range(int(box.xMin() / dbu / bin_um), min(columns, int(box.xMax() / dbu / bin_um) + 1)):
            yield row, column


for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for row, column in bins_of(box):
            macro[row][column] = True
    elif master.isPad() or master.isCover() or master.getType() in ("PAD_SPACER", "ENDCAP"):
        for row, column in bins_of(box):
            pad[row][column] = True
    elif master.isCore():
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        cell_area[int(y / bin_um)][int(x / bin_um)] += box.getDX() * box.getDY() / dbu / dbu


# white through blue and yellow to red at full density
def colour(density):
    density = min(density, 1.0)
    if density < 0.5:
        share = density / 0.5
        return (int(255 * (1 - share)), int(255 * (1 - share * 0.6)), 255)
    share = (density - 0.5) / 0.5
    return (255, int(255 * (1 - share)), int(255 * (1 - share) * 0.2))


scale = 6
raster = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        if macro[row][column]:
            pixel = (110, 110, 110)
        elif pad[row][column]:
            pixel = (40, 40, 40)
        else:
            pixel = colour(cell_area[row][column] / (bin_um * bin_um))
        line.extend(bytes(pixel) * scale)
    raster.extend(bytes(line) * scale)

# png
width = columns * scale
height = rows * scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raster), 9))
png += chunk(b"IEND", b"")
with open(f"{out}/3_place_density.png", "wb") as handle:
    handle.write(png)

peak = max(max(row) for row in cell_area) / (bin_um * bin_um)
print(f"DENSITY bins {columns} x {rows} of {bin_um} um, peak {peak:.2f}")
