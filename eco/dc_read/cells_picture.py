"""Picture of the ECO's cells among release 1.0's, as a PNG."""

import struct
import sys
import zlib

import odb

database, cells_report, output = sys.argv[1:4]

# Read the database and the names of the added cells
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
added = set()
with open(cells_report) as handle:
    for line in handle:
        if line.startswith("added\t"):
            added = set(line.split("\t", 1)[1].split())
print(f"cells_picture: {len(added)} added cells")

# Frame the added cells with 30 um around them
boxes = [block.findInst(name).getBBox() for name in added if block.findInst(name)]
margin = 30 * block.getDbUnitsPerMicron()
x0 = min(box.xMin() for box in boxes) - margin
y0 = min(box.yMin() for box in boxes) - margin
x1 = max(box.xMax() for box in boxes) + margin
y1 = max(box.yMax() for box in boxes) + margin
scale = 1000 / max(x1 - x0, y1 - y0)
width = int((x1 - x0) * scale) + 1
height = int((y1 - y0) * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, colour):
    left = max(0, int((box.xMin() - x0) * scale))
    right = min(width - 1, int((box.xMax() - x0) * scale))
    top = max(0, int((y1 - box.yMax()) * scale))
    bottom = min(height - 1, int((y1 - box.yMin()) * scale))
    for row in range(top, bottom + 1):
        start = (row * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


# Draw release 1.0's logic cells grey, fillers pale, added cells red and diodes blue
for inst in block.getInsts():
    box = inst.getBBox()
    if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
        continue
    name = inst.getName()
    master = inst.getMaster().getName()
    if name in added:
        continue
    fill(box, (235, 235, 235) if "fill" in master else (150, 150, 150))
for inst in block.getInsts():
    if inst.getName() in added:
        master = inst.getMaster().getName()
        fill(inst.getBBox(), (40, 90, 220) if "antenna" in master else (220, 30, 30))

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
unit = block.getDbUnitsPerMicron()
print(f"cells_picture: {output}, {width} x {height} px, ({x0 / unit:.1f}, {y0 / unit:.1f}) to ({x1 / unit:.1f}, {y1 / unit:.1f}) um")
