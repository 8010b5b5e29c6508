#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

import odb

SUPPLY_LAYER = "M9"


def read_lef(path):
    macro = {"pins": {}, "obstructions": defaultdict(set)}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro["name"] = fields[1]
            elif keyword == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = {"shapes": set(), "direction": None, "use": None}
                macro["pins"][fields[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = fields[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                try:
                    rect = tuple(round(float(value) * 1000) for value in fields[1:5])
                except ValueError:
                    sys.exit(f"FAIL abstract: {path} line {number}: unparsed rectangle: {line.strip()}")
                if section == "pin":
                    pin["shapes"].add((layer, rect))
                elif section == "obs":
                    macro["obstructions"][layer].add(rect)
                else:
                    sys.exit(f"FAIL abstract: {path} line {number}: rectangle outside a pin or OBS")
            elif keyword == "END" and len(fields) > 1 and section == "pin" and fields[1] in macro["pins"]:
                section = None
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database (6_final.odb)")
    parser.add_argument("lef", help="LEF abstract written from it")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL abstract: {message}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    macro = read_lef(args.lef)

    if macro.get("name") != block.getName():
        fail(f"macro {macro.get('name')}, design {block.getName()}")
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if die.xMin() != 0 or die.yMin() != 0:
        fail(f"die starts at {die.xMin()} {die.yMin()}, not at the origin")
    size = tuple(round(value * 1000) for value in macro.get("size", (0, 0)))
    if size != (die.xMax(), die.yMax()):
        fail(f"SIZE {size} nm, die {die.xMax()} x {die.yMax()} nm")

    # pins: the database's shapes, direction and use, on an edge for every signal
    sides = defaultdict(int)
    used_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        used_layers |= {layer for layer, _ in shapes}
        pin = macro["pins"].pop(name, None)
        if pin is None:
            fail(f"{name} is not in the abstract")
            continue
        if pin["shapes"] != shapes:
            fail(f"{name}: abstract shapes {sorted(pin['shapes'])[:2]}, database {sorted(shapes)[:2]}")
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if supply:
            if pin["use"] != bterm.getSigType() or {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
                fail(f"{name}: use {pin['use']} on {sorted({layer for layer, _ in pin['shapes']})}, "
                     f"expected {bterm.getSigType()} on {SUPPLY_LAYER}")
            continue
        if pin["use"] != "SIGNAL" or pin["direction"] != bterm.getIoType():
            fail(f"{name}: {pin['direction']} {pin['use']}, database {bterm.getIoType()} {bterm.getSigType()}")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            edges = [side for side, touches in (("west", x0 == die.xMin()), ("east", x1 == die.xMax()),
                                                ("south", y0 == die.yMin()), ("north", y1 == die.yMax())) if touches]
            if len(edges) != 1:
                fail(f"{name}: shape on {layer} touches edges {edges}")
            else:
                sides[edges[0]] += 1
    for name in macro["pins"]:
        fail(f"{name} is in the abstract and not in the database")

    # obstructions over the whole outline on every routing layer up to the top one that the block uses
    tech = db.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = max(routing.index(layer) for layer in used_layers)
    for layer in routing[:top + 1]:
        if outline not in macro["obstructions"].get(layer, set()):
            fail(f"no obstruction over the outline on {layer}")
    for layer in routing[top + 1:]:
        if layer in macro["obstructions"]:
            fail(f"obstruction on {layer}, above the block's top layer {routing[top]}")

    if failures:
        print(f"abstract: {len(failures)} failures in {args.lef}")
        sys.exit(1)
    print(f"abstract: {args.lef} passed: outline {die.xMax() / 1000:.3f} x {die.yMax() / 1000:.3f} um, "
          + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
          + f" signal pins, supplies on {SUPPLY_LAYER}, obstructions on {routing[0]} to {routing[top]}")


if __name__ == "__main__":
    main()
