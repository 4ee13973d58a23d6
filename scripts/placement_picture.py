# Placement picture of a database
# Run as: openroad -python -exit scripts/placement_picture.py DATABASE.odb OUT.png [WIDTH]

import struct
import sys
import zlib

import odb

database_file, out_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Colours of the units, by the first level of the instance name
UNIT_COLOURS = [
    ("u_accumulation", (214, 39, 40)),
    ("u_bank", (148, 103, 189)),
    ("u_ram", (148, 103, 189)),
    ("u_diagonal", (140, 86, 75)),
    ("u_scan", (31, 119, 180)),
    ("u_power", (44, 160, 44)),
    ("u_beam", (44, 160, 44)),
    ("u_snapshot_buffer", (214, 39, 40)),
    ("u_track", (31, 119, 180)),
    ("u_weight", (148, 103, 189)),
    ("u_result_fifo", (44, 160, 44)),
    ("u_spine", (255, 127, 14)),
    ("u_peak", (23, 190, 207)),
    ("u_power_reduction", (23, 190, 207)),
]
OTHER = (127, 127, 127)
MACRO = (60, 60, 60)
BLOCKAGE = (255, 236, 179)
BACKGROUND = (255, 255, 255)

print(f"placement_picture: reading {database_file}")
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[BACKGROUND] * width for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# Draw the placement blockages, then the cells, then the macros
for blockage in block.getBlockages():
    fill(blockage.getBBox(), BLOCKAGE)
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    colour = OTHER
    for prefix, unit_colour in UNIT_COLOURS:
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(inst.getBBox(), colour)
    cells += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(out_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data)
        handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"placement_picture: {cells} cells drawn, wrote {out_file} ({width} x {height})")
