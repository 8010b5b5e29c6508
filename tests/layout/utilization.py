import argparse
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05


def fail(detail):
    print(f"FAIL utilization: {detail}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="floorplan database (2_floorplan.odb)")
    args = parser.parse_args()

    try:
        open(args.database).close()
    except OSError as error:
        fail(f"cannot read {args.database}: {error.strerror}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        fail(f"cannot read {args.database}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.database} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # cells, taps and end caps, and macros
    areas = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            areas["macros"] += area
        elif master.isEndCap() or master.getName().startswith("TAPCELL"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    missing = [kind for kind, area in areas.items() if area == 0]
    if missing:
        fail(f"no {' or '.join(missing)} in {args.database}, which is not a floorplan")

    core = block.getCoreArea()
    die = block.getDieArea()
    if core.area() == 0 or die.dy() == 0:
        fail(f"{args.database} has no core or die area")
    utilization = sum(areas.values()) / core.area()
    aspect = die.dx() / die.dy()
    figures = (f"utilization {100 * utilization:.2f}% (cells {areas['cells'] / dbu ** 2:.1f}, "
               f"taps {areas['taps'] / dbu ** 2:.1f}, macros {areas['macros'] / dbu ** 2:.1f} um2 "
               f"over core {core.area() / dbu ** 2:.1f} um2), outline {die.dx() / dbu:.3f} x "
               f"{die.dy() / dbu:.3f} um, aspect {aspect:.3f} (core {core.dx() / core.dy():.3f})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"{figures}, utilization outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(f"{figures}, aspect outside {ASPECT:.0f}:1 +- {100 * ASPECT_TOLERANCE:.0f}%")
    print(f"PASS utilization: {figures}")


if __name__ == "__main__":
    main()
