"""Placement density, pin density and router markers in square bins over the core.

openroad -python -exit flow/density_map.py ODB OUT_PREFIX [DRC_REPORT] [BIN_UM]

Writes OUT_PREFIX.csv (one line a bin) and OUT_PREFIX.png (three maps side by side: cell area over bin
area, signal pins per um2, router markers per bin; darker is more, each map to its own maximum), and
prints the mean and the 95th percentile of each per column of the floorplan. Taps, end caps, fill and
decap cells are not counted as cell area, since the router sees no signal pin in them.
"""
import os
import re
import struct
import sys
import zlib

import numpy as np
import odb

odb_path, prefix = sys.argv[1], sys.argv[2]
drc_path = sys.argv[3] if len(sys.argv) > 3 and sys.argv[3] != "-" else None
bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.16

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
cx0, cy0 = core.xMin() / dbu, core.yMin() / dbu
nx = int(np.ceil((core.xMax() / dbu - cx0) / bin_um))
ny = int(np.ceil((core.yMax() / dbu - cy0) / bin_um))
area = np.zeros((ny, nx))
pins = np.zeros((ny, nx))
blocked = np.zeros((ny, nx))
markers = np.zeros((ny, nx))
skip = re.compile(r"TAPCELL|FILLER|DECAP|FILLCELL|TAP_")


def bins_of(x0, y0, x1, y1):
    i0 = max(0, int((x0 - cx0) // bin_um))
    i1 = min(nx - 1, int((x1 - cx0 - 1e-9) // bin_um))
    j0 = max(0, int((y0 - cy0) // bin_um))
    j1 = min(ny - 1, int((y1 - cy0 - 1e-9) // bin_um))
    for j in range(j0, j1 + 1):
        for i in range(i0, i1 + 1):
            bx0, by0 = cx0 + i * bin_um, cy0 + j * bin_um
            ox = min(x1, bx0 + bin_um) - max(x0, bx0)
            oy = min(y1, by0 + bin_um) - max(y0, by0)
            if ox > 0 and oy > 0:
                yield j, i, ox * oy


for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if master.isBlock():
        for j, i, a in bins_of(x0, y0, x1, y1):
            blocked[j, i] += a
        continue
    if skip.search(master.getName()):
        continue
    for j, i, a in bins_of(x0, y0, x1, y1):
        area[j, i] += a
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        ok, x, y = iterm.getAvgXY()
        if not ok:
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        i = min(nx - 1, max(0, int((x / dbu - cx0) // bin_um)))
        j = min(ny - 1, max(0, int((y / dbu - cy0) // bin_um)))
        pins[j, i] += 1

if drc_path:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(drc_path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = (float(v) for v in match.groups())
                i = min(nx - 1, max(0, int(((x0 + x1) / 2 - cx0) // bin_um)))
                j = min(ny - 1, max(0, int(((y0 + y1) / 2 - cy0) // bin_um)))
                markers[j, i] += 1

free = bin_um * bin_um - blocked
with np.errstate(divide="ignore", invalid="ignore"):
    density = np.where(free > 0.25 * bin_um * bin_um, area / free, np.nan)
    pin_density = np.where(free > 0.25 * bin_um * bin_um, pins / free, np.nan)

with open(prefix + ".csv", "w") as out:
    out.write("x_um,y_um,cell_density,pins_per_um2,markers\n")
    for j in range(ny):
        for i in range(nx):
            out.write(f"{cx0 + i * bin_um:.3f},{cy0 + j * bin_um:.3f},{density[j, i]:.3f},"
                      f"{pin_density[j, i]:.3f},{int(markers[j, i])}\n")

columns = [("core", cx0, core.xMax() / dbu)]
for name, key in (("syndrome", "FLOORPLAN_SYNDROME_X"), ("lanes", "FLOORPLAN_LANE_X")):
    if key in os.environ:
        x0, x1 = (float(v) for v in os.environ[key].split())
        columns.append((name, x0, x1))
print(f"density map {odb_path}: bins {bin_um} um, {nx} x {ny}")
print(f"{'column':10} {'density mean':>12} {'p95':>6} {'pins/um2 mean':>13} {'p95':>6} {'markers':>8}")
for name, x0, x1 in columns:
    i0, i1 = int((x0 - cx0) // bin_um), int(np.ceil((x1 - cx0) / bin_um))
    d = density[:, i0:i1][~np.isnan(density[:, i0:i1])]
    p = pin_density[:, i0:i1][~np.isnan(pin_density[:, i0:i1])]
    print(f"{name:10} {d.mean():12.3f} {np.percentile(d, 95):6.3f} {p.mean():13.2f} "
          f"{np.percentile(p, 95):6.2f} {int(markers[:, i0:i1].sum()):8d}")


def shade(values):
    top = np.nanmax(values) if np.nanmax(values) > 0 else 1.0
    grey = 255 - np.clip(np.nan_to_num(values, nan=0.0) / top, 0, 1) * 255
    rgb = np.stack([grey, grey, grey], axis=-1)
    rgb[np.isnan(values)] = (200, 220, 255)
    return rgb[::-1]


scale = 4
gap = np.full((ny, 2, 3), 255.0)
image = np.concatenate([shade(density), gap, shade(pin_density), gap,
                        shade(np.where(np.isnan(density), np.nan, markers))], axis=1)
image = np.kron(image, np.ones((scale, scale, 1))).astype(np.uint8)
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(prefix + ".png", "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"wrote {prefix}.csv and {prefix}.png ({width} x {height} px; maps: density, pins, markers)")
