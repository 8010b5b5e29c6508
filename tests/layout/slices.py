import argparse
import csv
import re
import sys
from collections import defaultdict

import odb

SLICES = 16
REGIONS = {"syndrome": "FLOORPLAN_SYNDROME_X", "lanes": "FLOORPLAN_LANE_X"}
SLICE_REGISTER = re.compile(r"g_(slice|lane)\\?\[(\d+)\\?\]")
FLOP = re.compile(r"^(DFF|SDF)")


def fail(detail):
    print(f"FAIL slices: {detail}")
    sys.exit(1)


def read_regions(path, dbu):
    settings = {}
    with open(path) as fragment:
        for line in fragment:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    regions = {}
    for unit, name in REGIONS.items():
        if name not in settings:
            fail(f"{path} sets no {name}")
        low, high = (round(float(value) * dbu) for value in settings[name].split())
        regions[unit] = (low, high)
    return regions


def read_table(path, dbu):
    entries = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["instance", "unit", "slice", "bit", "x_um", "y_um", "orient"]
        if reader.fieldnames != expected:
            fail(f"{path} has columns {reader.fieldnames}, expected {expected}")
        for number, entry in enumerate(reader, start=2):
            try:
                index = int(entry["slice"])
                x = round(float(entry["x_um"]) * dbu)
                y = round(float(entry["y_um"]) * dbu)
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not a slice entry: {entry}")
            if entry["unit"] not in REGIONS or not 0 <= index < SLICES:
                fail(f"{path} line {number} names unit {entry['unit']} slice {index}")
            entries.append((entry["instance"], entry["unit"], index, x, y))
    if not entries:
        fail(f"{path} lists no registers")
    return entries


def slice_bands(block, regions):
    # the same split as the placement script: the rows crossing a column, north to south, in 16 equal runs
    bands = {}
    for unit, (low, high) in regions.items():
        ys = sorted({row.getBBox().yMin() for row in block.getRows()
                     if row.getBBox().xMin() < high and row.getBBox().xMax() > low}, reverse=True)
        if len(ys) < SLICES:
            fail(f"{len(ys)} rows cross the {unit} column")
        for index in range(SLICES):
            band = ys[index * len(ys) // SLICES:(index + 1) * len(ys) // SLICES]
            bands[(unit, index)] = (min(band), max(band))
    return bands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database")
    parser.add_argument("table", help="assigned slice positions (slices.csv)")
    parser.add_argument("outline", help="outline settings of the floorplan (outline.mk)")
    args = parser.parse_args()

    for path in (args.database, args.table, args.outline):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        fail(f"cannot read {args.database}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.database} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = list(block.getRows())
    if not rows:
        fail(f"{args.database} has no rows")
    row_height = rows[0].getSite().getHeight()

    regions = read_regions(args.outline, dbu)
    entries = read_table(args.table, dbu)
    bands = slice_bands(block, regions)

    # the table must agree with the bands, or the check would judge against the wrong slice
    for name, unit, index, x, y in entries:
        low, high = bands[(unit, index)]
        if not (low <= y <= high and regions[unit][0] <= x < regions[unit][1]):
            fail(f"table places {name} outside {unit} slice {index}")

    # every slice register of the layout is listed
    listed = {entry[0] for entry in entries}
    unlisted = [inst.getName() for inst in block.getInsts()
                if FLOP.match(inst.getMaster().getName()) and SLICE_REGISTER.search(inst.getName())
                and inst.getName() not in listed]
    if unlisted:
        fail(f"{len(unlisted)} slice registers not in the table, first {unlisted[0]}")

    missing = []
    outside = []
    moved = []
    largest = 0
    for name, unit, index, x, y in entries:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced() or not FLOP.match(inst.getMaster().getName()):
            missing.append(name)
            continue
        box = inst.getBBox()
        low, high = bands[(unit, index)]
        west, east = regions[unit]
        if not (west <= box.xMin() and box.xMax() <= east and low <= box.yMin() and box.yMax() <= high + row_height):
            outside.append(name)
        distance = max(abs(box.xMin() - x), abs(box.yMin() - y))
        largest = max(largest, distance)
        if distance > row_height:
            moved.append(name)

    if missing or outside or moved:
        first = (missing + outside + moved)[0]
        fail(f"{len(missing)} missing, {len(outside)} outside their slice, {len(moved)} more than one row "
             f"({row_height / dbu:.3f} um) from the assigned place, largest move {largest / dbu:.3f} um, "
             f"first {first}")
    counts = defaultdict(int)
    for entry in entries:
        counts[entry[1]] += 1
    print(f"PASS slices: {counts['syndrome']} syndrome and {counts['lanes']} lane registers inside their "
          f"slices, largest move {largest / dbu:.3f} um (one row is {row_height / dbu:.3f} um)")


if __name__ == "__main__":
    main()
