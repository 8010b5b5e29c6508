"""Pin-level picture of one window of the core.

openroad -python -exit flow/slice_picture.py ODB OUT.png X0,Y0,X1,Y1 [DRC_REPORT]

Slice registers are drawn red, other standard cells grey, taps and fill white, the signal pins as
black dots and the router's markers, where a report is given, as blue squares. The picture has
40 pixels a micron.
"""
import re
import struct
import sys
import zlib

import numpy as np
import odb

odb_path, out_path, window = sys.argv[1:4]
drc_path = sys.argv[4] if len(sys.argv) > 4 else None
x0, y0, x1, y1 = (float(value) for value in window.split(","))
scale = 40

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
image = np.full((height, width, 3), 255, dtype=np.uint8)
slice_register = re.compile(r"g_(slice|lane)\\?\[")
skip = re.compile(r"TAPCELL|FILLER|DECAP|FILLCELL|TAP_")


def pixels(box_x0, box_y0, box_x1, box_y1):
    i0 = max(0, int((box_x0 - x0) * scale))
    i1 = min(width, int(np.ceil((box_x1 - x0) * scale)))
    j0 = max(0, int((box_y0 - y0) * scale))
    j1 = min(height, int(np.ceil((box_y1 - y0) * scale)))
    return (height - j1, height - j0, i0, i1) if i1 > i0 and j1 > j0 else None


def fill(box, colour):
    found = pixels(*box)
    if found:
        r0, r1, c0, c1 = found
        image[r0:r1, c0:c1] = colour


def outline(box, colour):
    found = pixels(*box)
    if found:
        r0, r1, c0, c1 = found
        image[r0, c0:c1] = colour
        image[r1 - 1, c0:c1] = colour
        image[r0:r1, c0] = colour
        image[r0:r1, c1 - 1] = colour


for inst in block.getInsts():
    box = inst.getBBox()
    cell = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if cell[2] < x0 or cell[0] > x1 or cell[3] < y0 or cell[1] > y1:
        continue
    master = inst.getMaster()
    if skip.search(master.getName()):
        outline(cell, (200, 200, 200))
        continue
    registered = slice_register.search(inst.getName()) and master.getName().startswith(("SDF", "DFF"))
    fill(cell, (245, 170, 170) if registered else (215, 215, 215))
    outline(cell, (120, 120, 120))
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        found, px, py = iterm.getAvgXY()
        if found:
            px, py = px / dbu, py / dbu
            fill((px - 0.025, py - 0.025, px + 0.025, py + 0.025), (0, 0, 0))

markers = 0
if drc_path:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(drc_path) as report:
        for line in report:
            match = pattern.search(line)
            if not match:
                continue
            mx0, my0, mx1, my1 = (float(value) for value in match.groups())
            cx, cy = (mx0 + mx1) / 2, (my0 + my1) / 2
            if x0 <= cx <= x1 and y0 <= cy <= y1:
                markers += 1
                outline((cx - 0.06, cy - 0.06, cx + 0.06, cy + 0.06), (0, 60, 255))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"slice picture {out_path}: {width} x {height} px, window {window} um, {markers} markers")
