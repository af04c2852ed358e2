# Placement picture by unit
#
# Run inside OpenROAD's Python: openroad -python scripts/unit_picture.py DB PNG [PREFIX]
# Cells whose names start with PREFIX are drawn last, in black with a halo.

import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
highlight = sys.argv[3] if len(sys.argv) > 3 else None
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

# Colour cells by the unit that holds them
colours = [
    ("u_pred_queue", (230, 120, 40)),
    ("u_update", (40, 120, 220)),
    ("u_history", (60, 170, 80)),
    ("u_target", (200, 60, 160)),
    ("u_perceptron", (150, 90, 40)),
    ("u_block_table", (120, 60, 200)),
    ("u_index", (200, 200, 40)),
    ("u_control", (220, 40, 40)),
    ("u_regs", (40, 190, 190)),
]
other = (150, 150, 150)
macro_colour = (70, 70, 70)


def paint(instance, colour, halo=0):
    box = instance.getBBox()
    x0 = max(int((box.xMin() - die.xMin()) / units * pixels_per_um) - halo, 0)
    x1 = min(int((box.xMax() - die.xMin()) / units * pixels_per_um) + halo, width - 1)
    y0 = max(int((box.yMin() - die.yMin()) / units * pixels_per_um) - halo, 0)
    y1 = min(int((box.yMax() - die.yMin()) / units * pixels_per_um) + halo, height - 1)
    image[height - 1 - y1:height - y0, x0:max(x1, x0 + 1)] = colour


counts = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    name = instance.getName()
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    colour = other
    for prefix, unit_colour in colours:
        if name.startswith(prefix):
            colour = unit_colour
            counts[prefix] = counts.get(prefix, 0) + 1
            break
    paint(instance, colour)

# Draw the macros over the cells
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance, macro_colour)

# Mark the highlighted cells
marked = 0
if highlight:
    for instance in block.getInsts():
        if instance.getName().startswith(highlight):
            paint(instance, (0, 0, 0), halo=2)
            marked += 1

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

for prefix, _ in colours:
    print(f"picture: {prefix} {counts.get(prefix, 0)} cells")
if highlight:
    print(f"picture: {marked} cells named {highlight}* marked")
print(f"picture: wrote {picture_path} ({width} x {height})")
