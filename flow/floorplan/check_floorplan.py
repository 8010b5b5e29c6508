#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import CHANNEL_ROWS, FLOP, MACRO, SCAN_FLOP  # noqa: E402

# the starting utilization and aspect at which the outline was frozen
UTILIZATION = 0.54
ASPECT = 2.0
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
PIN_LAYERS = ("M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SIDES = [
    (re.compile(r"^rx_"), "west"),
    (re.compile(r"^(dec_|trig_)"), "east"),
    (re.compile(r"^(ctl_|fabric_clk$|fabric_rst_n$)"), "north"),
    (re.compile(r"^(core_clk|core_rst_n|scan_en|scan_in|scan_out|test_mode)(\[|$)"), "south"),
]

failures = 0


def report(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def setting(values, name):
    if name in values:
        return values[name]
    if os.environ.get(name):
        return os.environ[name]
    raise RuntimeError(f"setting {name} is not given")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise RuntimeError(f"{name} is not a metal layer")
    return int(match.group(1))


def check_utilization(db, block):
    scan = db.findMaster(SCAN_FLOP)
    if scan is None:
        raise RuntimeError(f"{SCAN_FLOP} is not in the floorplan database")
    scan_area = scan.getWidth() * scan.getHeight()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if FLOP.match(master.getName()):
            area = max(area, scan_area)
        used += area
    core = block.getCoreArea()
    utilization = used / core.area()
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{100 * utilization:.2f}% at floorplan, flops at {SCAN_FLOP} "
           f"(target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")


def check_outline(block, floorplan_block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    aspect = core.dx() / core.dy()
    report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect",
           f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {aspect:.3f} "
           f"(target {ASPECT:.0f} +- {100 * ASPECT_TOLERANCE:.0f}%)")
    before = floorplan_block.getCoreArea()
    same = (before.xMin(), before.yMin(), before.xMax(), before.yMax()) == \
        (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    report(same, "outline", "core of the placed database equals the floorplan's" if same
           else "core changed after the floorplan")


def check_macros(block, values):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    buffers = sorted((inst for inst in macros if inst.getMaster().getName() == MACRO),
                     key=lambda inst: inst.getBBox().xMin())
    report(len(buffers) == 4 and len(macros) == 4, "macro count",
           f"{len(buffers)} {MACRO} of {len(macros)} macros (4 expected)")
    if not buffers:
        return buffers

    for inst in buffers:
        box = inst.getBBox()
        name = inst.getName()
        status = inst.getPlacementStatus()
        report(status in ("FIRM", "LOCKED", "COVER"), f"macro fixed {name}", status)
        report(box.yMin() == core.yMin(), f"macro flush south {name}",
               f"y {box.yMin() / dbu:.3f} um, core edge {core.yMin() / dbu:.3f} um")
        report(inst.getOrient() == "MY", f"macro mirrored {name}", inst.getOrient())

        # every signal pin on the east edge of the placed macro
        off_east = 0
        signal_pins = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            signal_pins += 1
            if iterm.getBBox().xMax() != box.xMax():
                off_east += 1
        report(off_east == 0 and signal_pins > 0, f"macro pins east {name}",
               f"{signal_pins} signal pins, {off_east} off the east edge")

    lows = {inst.getBBox().yMin() for inst in buffers}
    report(len(lows) == 1, "macro row", "one row" if len(lows) == 1 else "macros at several heights")
    syndrome_end = float(setting(values, "FLOORPLAN_SYNDROME_X").split()[1]) * dbu
    lane_start = float(setting(values, "FLOORPLAN_LANE_X").split()[0]) * dbu
    inside = all(syndrome_end <= inst.getBBox().xMin() and inst.getBBox().xMax() <= lane_start
                 for inst in buffers)
    report(inside, "macro row place", f"macros between {syndrome_end / dbu:.3f} and "
           f"{lane_start / dbu:.3f} um, syndrome slices west, lane slices east")
    return buffers


def check_keepouts(block, buffers, values):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(setting(values, "FLOORPLAN_MACRO_HALO")) * dbu)
    pitch = round(float(setting(values, "FLOORPLAN_MACRO_PITCH")) * dbu)
    rows = [row.getBBox() for row in block.getRows()]

    for inst in buffers:
        box = inst.getBBox()
        name = inst.getName()
        intruders = [row for row in rows
                     if row.xMin() < box.xMax() + halo and row.xMax() > box.xMin() - halo
                     and row.yMin() < box.yMax() + halo and row.yMax() > box.yMin()]
        report(not intruders, f"halo {name}",
               f"no row within {halo / dbu:.3f} um" if not intruders
               else f"{len(intruders)} rows within {halo / dbu:.3f} um")

        # the channel east of the pins keeps rows for the read capture registers
        start = box.xMax() + halo
        end = box.xMin() + pitch - halo
        channel = [row for row in rows if row.xMin() <= start + halo and row.xMax() >= end - halo
                   and box.yMin() <= row.yMin() < box.yMax()]
        expected = box.getDY() // rows[0].dy() if rows else 0
        report(len(channel) >= expected > 0, f"channel {name}",
               f"{len(channel)} rows of {(end - start) / dbu:.3f} um east of the pins "
               f"({expected} expected)")

    shortest = CHANNEL_ROWS * dbu // 1000
    short = [row for row in rows if row.dx() < shortest]
    report(not short, "row length",
           f"every row segment at least {shortest / dbu:.0f} um" if not short
           else f"{len(short)} row segments shorter than {shortest / dbu:.0f} um, "
                f"first at ({short[0].xMin() / dbu:.3f}, {short[0].yMin() / dbu:.3f})")

    taps = sum(1 for inst in block.getInsts() if inst.getMaster().isEndCap()
               or inst.getMaster().getName().startswith("TAPCELL"))
    report(taps > 0, "taps", f"{taps} tap and end cap cells")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    positions = {}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in SIDES if pattern.search(name)), None)
        bpins = list(bterm.getBPins())
        if expected is None or not bpins:
            wrong.append(f"{name} {'has no side' if expected is None else 'is not placed'}")
            continue
        box = bpins[0].getBBox()
        boxes = list(bpins[0].getBoxes())
        layer = boxes[0].getTechLayer().getName() if boxes else "none"
        sides = [edge for edge, touches in (("west", box.xMin() == die.xMin()),
                                            ("east", box.xMax() == die.xMax()),
                                            ("north", box.yMax() == die.yMax()),
                                            ("south", box.yMin() == die.yMin())) if touches]
        side = sides[0] if len(sides) == 1 else None
        horizontal = expected in ("west", "east")
        direction = boxes[0].getTechLayer().getDirection() if boxes else ""
        if side != expected:
            wrong.append(f"{name} on {side or 'no edge'}, expected {expected}")
        elif layer not in PIN_LAYERS or direction != ("HORIZONTAL" if horizontal else "VERTICAL"):
            wrong.append(f"{name} on {layer}")
        positions[name] = ((box.yMin() + box.yMax()) // 2 if horizontal
                           else (box.xMin() + box.xMax()) // 2)
    report(not wrong, "pin sides",
           f"{len(positions)} pins on their interface's edge and layer" if not wrong
           else "; ".join(wrong[:8]) + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else ""))

    # line input and decoded data, byte 0 north and bit 7 first
    for bus in ("rx_data", "dec_data"):
        order = [f"{bus}[{bit}]" for bit in range(127, -1, -1)]
        missing = [name for name in order if name not in positions]
        falling = all(positions[a] > positions[b] for a, b in zip(order, order[1:])) if not missing else False
        report(falling, f"pin order {bus}", "byte 0 north to byte 15 south, bit 7 first" if falling
               else f"{len(missing)} missing" if missing else "not in line order")

    if "core_clk" in positions:
        middle = (die.xMin() + die.xMax()) / 2
        offset = abs(positions["core_clk"] - middle)
        report(offset <= 0.1 * die.dx(), "core clock pin",
               f"{offset / dbu:.3f} um from the middle of the south edge")


def wire_layers(wire):
    layers = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        layers.add(path.layer.getName())
        while paths.getNextShape(shape):
            layers.add(shape.layer.getName())
    return layers


def check_layers(block, values):
    top = setting(values, "MAX_ROUTING_LAYER")
    bottom = setting(values, "MIN_ROUTING_LAYER")
    clock_top = values.get("MAX_CLK_ROUTING_LAYER") or os.environ.get("MAX_CLK_ROUTING_LAYER") or top
    report(layer_number(top) <= 7 and layer_number(clock_top) <= 7 and layer_number(bottom) >= 1,
           "routing layers", f"signals {bottom} to {top}, clock up to {clock_top} (M1 to M7 allowed)")

    # M8 and M9 carry the supply mesh and nothing else
    signal_on_supply = set()
    grid = defaultdict(int)
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if not supply and wire is not None and wire_layers(wire) & set(SUPPLY_LAYERS):
            signal_on_supply.add(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in SUPPLY_LAYERS:
                    continue
                if supply:
                    grid[(net.getName(), box.getTechLayer().getName())] += 1
                else:
                    signal_on_supply.add(net.getName())
    complete = all(grid[(name, layer)] > 0 for name in ("VDD", "VSS") for layer in SUPPLY_LAYERS)
    detail = ", ".join(f"{name} {layer} {grid[(name, layer)]} straps"
                       for name in ("VDD", "VSS") for layer in SUPPLY_LAYERS)
    if signal_on_supply:
        detail += f"; signal nets on M8 or M9: {', '.join(sorted(signal_on_supply)[:5])}"
    report(complete and not signal_on_supply, "supply layers", detail)


def check_slices(block, table):
    dbu = block.getDbUnitsPerMicron()
    with open(table, newline="") as handle:
        entries = list(csv.DictReader(handle))
    if not entries:
        raise RuntimeError(f"{table} lists no registers")
    row_height = None
    for row in block.getRows():
        row_height = row.getSite().getHeight()
        break

    # a slice is the box of its assigned positions, one row deeper on both sides
    boxes = {}
    for entry in entries:
        key = (entry["unit"], entry["slice"])
        x = round(float(entry["x_um"]) * dbu)
        y = round(float(entry["y_um"]) * dbu)
        x0, y0, x1, y1 = boxes.get(key, (x, y, x, y))
        boxes[key] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))

    missing = []
    outside = []
    moved = []
    for entry in entries:
        inst = block.findInst(entry["instance"])
        if inst is None or not inst.isPlaced():
            missing.append(entry["instance"])
            continue
        x, y = inst.getLocation()
        x0, y0, x1, y1 = boxes[(entry["unit"], entry["slice"])]
        if not (x0 <= x <= x1 and y0 - row_height <= y <= y1 + row_height):
            outside.append(entry["instance"])
        if abs(y - round(float(entry["y_um"]) * dbu)) > row_height:
            moved.append(entry["instance"])
    passed = not (missing or outside or moved)
    detail = (f"{len(entries)} registers in their slices, within one row of the assigned place"
              if passed else f"{len(missing)} missing, {len(outside)} outside their slice, "
                             f"{len(moved)} more than one row away")
    report(passed, "slice registers", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed database")
    parser.add_argument("floorplan", help="floorplan database (2_floorplan.odb)")
    parser.add_argument("slices", help="table of assigned slice positions (slices.csv)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="flow setting, in place of the environment")
    args = parser.parse_args()
    values = dict(item.split("=", 1) for item in args.set)

    try:
        floorplan_db, floorplan_block = load(args.floorplan)
        _, block = load(args.placed)
        check_utilization(floorplan_db, floorplan_block)
        check_outline(block, floorplan_block)
        buffers = check_macros(block, values)
        check_keepouts(block, buffers, values)
        check_pins(block)
        check_layers(block, values)
        check_slices(block, args.slices)
    except Exception as error:
        report(False, "check", f"could not run: {error}")

    print(f"floorplan check {'FAIL' if failures else 'PASS'}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
