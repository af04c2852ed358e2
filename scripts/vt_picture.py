# Placement picture by threshold
#
# Run inside OpenROAD's Python: openroad -python scripts/vt_picture.py DB PNG

import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
pixels_per_um = 5

# Read the placed database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDefUnits()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / units * pixels_per_um) + 1
height = int((die.yMax() - die.yMin()) / units * pixels_per_um) + 1
image = numpy.full((height, width, 3), 250, dtype=numpy.uint8)

# Colour the cells by threshold, the clock tree apart
# A cell belongs to the clock tree when it drives a clock net, or when it
# only loads one (the tree's dummy loads).
colours = {"R": (205, 215, 235), "L": (240, 140, 30), "SL": (200, 20, 20)}
tree_colour = (40, 40, 40)
macro_colour = (110, 110, 110)


def paint(instance, colour):
    box = instance.getBBox()
    x0 = max(int((box.xMin() - die.xMin()) / units * pixels_per_um), 0)
    x1 = min(int((box.xMax() - die.xMin()) / units * pixels_per_um), width - 1)
    y0 = max(int((box.yMin() - die.yMin()) / units * pixels_per_um), 0)
    y1 = min(int((box.yMax() - die.yMin()) / units * pixels_per_um), height - 1)
    image[height - 1 - y1:height - y0, x0:max(x1, x0 + 1)] = colour


def in_tree(instance):
    drives_clock = loads_clock = drives = 0
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            drives += 1
            drives_clock += net.getSigType() == "CLOCK"
        elif net.getSigType() == "CLOCK":
            loads_clock += 1
    return drives_clock > 0 or (loads_clock > 0 and drives == 0)


counts = {}
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if in_tree(instance):
        kind = "clock tree"
        colour = tree_colour
    else:
        kind = name.rsplit("_", 1)[1]
        colour = colours[kind]
    counts[kind] = counts.get(kind, 0) + 1
    paint(instance, colour)

# Draw the macros over the cells
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance, macro_colour)

# Write the PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

for kind in sorted(counts):
    print(f"picture: {kind} {counts[kind]} cells")
print(f"picture: wrote {picture_path} ({width} x {height})")
