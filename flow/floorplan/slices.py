#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

SLICES = 16
ROW_FILL = 0.40

UNITS = {
    "syndrome": re.compile(r"g_slice\\?\[(\d+)\\?\]"),
    "lanes": re.compile(r"g_lane\\?\[(\d+)\\?\]"),
}
INDEX = re.compile(r"\\?\[(\d+)\\?\]")


def read_export(path):
    design = {"rows": defaultdict(list), "blocked": [], "registers": [], "regions": {}, "free": {}}
    with open(path) as export:
        for line in export:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                design["dbu"] = int(fields[1])
            elif kind == "region":
                design["regions"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "row":
                y, x0, x1 = (int(value) for value in fields[1:4])
                design["rows"][y].append((x0, x1, fields[4], int(fields[5])))
            elif kind == "blocked":
                design["blocked"].append(tuple(int(value) for value in fields[1:5]))
            elif kind == "register":
                design["registers"].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
            else:
                sys.exit(f"slices: unknown line in {path}: {line.strip()}")
    if "dbu" not in design:
        sys.exit(f"slices: {path} has no dbu line")
    return design


def register_key(name, unit):
    # bit within the GF(2^8) symbol first, bit 7 north, then the register and its own index
    match = UNITS[unit].search(name)
    own = name[match.end():].split("$")[0]
    indices = [int(index) for index in INDEX.findall(own)]
    bit = indices[-1] if indices else 0
    stem = INDEX.sub("", own)
    return (7 - bit % 8, stem, indices), bit


def free_intervals(design, y, x0, x1):
    key = (y, x0, x1)
    if key in design["free"]:
        return design["free"][key]
    intervals = []
    for start, end, orient, site in sorted(design["rows"][y]):
        clipped = start + max(0, -(-(x0 - start) // site)) * site + design["padding"] * site
        end = min(end, x1) - design["padding"] * site
        if end > clipped:
            intervals.append([clipped, end, orient, site])
    row_top = y + design["row_height"]
    for bx0, by0, bx1, by1 in design["blocked"]:
        if by1 <= y or by0 >= row_top:
            continue
        cut = []
        for start, end, orient, site in intervals:
            # the placers pad the neighbouring cell as well
            gap = 2 * design["padding"] * site
            if bx1 + gap <= start or bx0 - gap >= end:
                cut.append([start, end, orient, site])
                continue
            if bx0 - gap > start:
                cut.append([start, bx0 - gap, orient, site])
            if bx1 + gap < end:
                cut.append([start + -(-(bx1 + gap - start) // site) * site, end, orient, site])
        intervals = cut
    design["free"][key] = intervals
    return intervals


def find_spot(intervals, occupied, target, width, padding):
    best = None
    for start, end, orient, site in intervals:
        gap = 2 * padding * site
        slots = (end - start - width) // site
        if slots < 0:
            continue
        nearest = min(max(round((target - start) / site), 0), slots)
        for step in range(slots + 1):
            found = None
            for slot in (nearest - step, nearest + step):
                x = start + slot * site
                if 0 <= slot <= slots and all(x >= right + gap or x + width + gap <= left for left, right in occupied):
                    found = x
                    break
            if found is not None:
                if best is None or abs(found - target) < abs(best[0] - target):
                    best = (found, orient)
                break
    return best


def assign(design, unit, registers):
    x0, x1 = design["regions"][unit]
    ys = sorted((y for y in design["rows"]
                 if any(start < x1 and end > x0 for start, end, _, _ in design["rows"][y])),
                reverse=True)
    by_slice = defaultdict(list)
    for name, width, _, room in registers:
        index = int(UNITS[unit].search(name).group(1))
        key, bit = register_key(name, unit)
        by_slice[index].append((key, name, width, bit, room))
    if sorted(by_slice) != list(range(SLICES)):
        sys.exit(f"slices: {unit} registers found for slices {sorted(by_slice)}, expected 0..15")

    placements = []
    for index in range(SLICES):
        band = ys[index * len(ys) // SLICES:(index + 1) * len(ys) // SLICES]
        planes = defaultdict(list)
        for entry in sorted(by_slice[index]):
            planes[entry[0][0]].append(entry)
        planes = [planes[key] for key in sorted(planes)]
        widest = max(entry[2] for plane in planes for entry in plane)

        # each bit plane gets whole rows and every row of the slice holds registers, so that the
        # logic that they own can sit beside them at the block's density. Successive rows are
        # shifted by a third of the register pitch, since flops stacked at one x put their pins on
        # the same M3 tracks and drew router markers (runs/run6_route.rst)
        if len(band) < len(planes):
            sys.exit(f"slices: {unit} slice {index} has {len(band)} rows for {len(planes)} bit planes")
        plane_rows = [band[plane_index * len(band) // len(planes):(plane_index + 1) * len(band) // len(planes)]
                      for plane_index in range(len(planes))]
        fill = max(math.ceil(len(plane) / len(rows)) * widest
                   for plane, rows in zip(planes, plane_rows)) / (x1 - x0)
        if fill > ROW_FILL:
            sys.exit(f"slices: {unit} slice {index} needs {fill:.0%} of a row for its registers, "
                     f"more than {ROW_FILL:.0%}")

        for plane, rows in zip(planes, plane_rows):
            plane_columns = math.ceil(len(plane) / len(rows))
            pitch = (x1 - x0) / plane_columns
            occupied = defaultdict(list)
            # each register keeps the room of the widest drive of its type, since placement
            # repair may upsize it in place
            for position, (_, name, _, bit, width) in enumerate(plane):
                y = rows[position // plane_columns]
                column = position % plane_columns
                shift = (band.index(y) % 3 - 1) / 3
                target = int(x0 + (column + 0.5 + shift) * pitch - width / 2)
                spot = find_spot(free_intervals(design, y, x0, x1), occupied[y], target, width,
                                 design["padding"])
                if spot is None:
                    sys.exit(f"slices: no room for {name} in row {y} of {unit} slice {index}")
                occupied[y].append((spot[0], spot[0] + width))
                placements.append((name, unit, index, bit, spot[0], y, spot[1]))
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("export", help="registers, rows and obstructions written by slices.tcl")
    parser.add_argument("table", help="table of assigned positions to write (csv)")
    parser.add_argument("--padding", type=int, default=0,
                        help="free sites kept on each side of a register, as the placers' cell padding")
    args = parser.parse_args()

    design = read_export(args.export)
    design["padding"] = args.padding
    heights = {height for _, _, height, _ in design["registers"]}
    if len(heights) != 1:
        sys.exit(f"slices: registers of {len(heights)} heights, expected one row height")
    design["row_height"] = heights.pop()

    placements = []
    for unit, pattern in UNITS.items():
        registers = [entry for entry in design["registers"] if pattern.search(entry[0])]
        if unit not in design["regions"]:
            sys.exit(f"slices: no region for {unit}")
        if not registers:
            sys.exit(f"slices: no {unit} registers")
        placements += assign(design, unit, registers)
        x0, x1 = design["regions"][unit]
        print(f"slices: {unit} {len(registers)} registers in 16 slices, "
              f"x {x0 / design['dbu']:.3f} to {x1 / design['dbu']:.3f} um")

    dbu = design["dbu"]
    with open(args.table, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "unit", "slice", "bit", "x_um", "y_um", "orient"])
        for name, unit, index, bit, x, y, orient in placements:
            writer.writerow([name, unit, index, bit, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient])


if __name__ == "__main__":
    main()
