#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap

import odb

SIDES = ["west", "north", "east", "south"]
COLUMNS = ["port", "direction", "side", "layer", "x_um", "y_um", "clock", "func_max_ps", "func_min_ps",
           "shift_max_ps", "shift_min_ps", "func_constant", "shift_constant"]
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(.*)$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


def read_sdc(path):
    # budgets, clocks and constants of each port in an SDC written by write_sdc
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    ports = {}
    clocks = {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            source = PORTS.search(line)
            if not name or not period or not source:
                sys.exit(f"pinmap: {path}: unparsed line: {line}")
            clocks[name.group(1)] = float(period.group(1))
            for port in source.group(1).split():
                ports.setdefault(port, {})["clock"] = name.group(1)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            names = PORTS.search(line)
            if not match or not names:
                sys.exit(f"pinmap: {path}: unparsed line: {line}")
            flags = match.group(4).split()
            side = "max" if "-max" in flags else "min" if "-min" in flags else None
            if side is None:
                sys.exit(f"pinmap: {path}: delay without -max or -min: {line}")
            for port in names.group(1).split():
                entry = ports.setdefault(port, {})
                if entry.setdefault("clock", match.group(3)) != match.group(3):
                    sys.exit(f"pinmap: {path}: {port} has delays on {entry['clock']} and {match.group(3)}")
                entry[side] = float(match.group(2))
        elif line.startswith("set_case_analysis"):
            value = line.split()[1]
            names = PORTS.search(line)
            if not names:
                sys.exit(f"pinmap: {path}: unparsed line: {line}")
            for port in names.group(1).split():
                ports.setdefault(port, {})["constant"] = value
    if not clocks:
        sys.exit(f"pinmap: {path} creates no clock")
    return ports, clocks


def side_of(box, die):
    touching = [side for side, edge in (("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                                        ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax()))
                if edge]
    return touching[0] if len(touching) == 1 else None


def number(value):
    return "" if value is None else f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database (6_final.odb)")
    parser.add_argument("run", help="flow variant that made the database, named in the table")
    parser.add_argument("func_sdc", help="SDC view of the func mode")
    parser.add_argument("shift_sdc", help="SDC view of the shift mode")
    parser.add_argument("csv", help="pin map to write")
    parser.add_argument("rst", help="table for the documents to write")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    func, func_clocks = read_sdc(args.func_sdc)
    shift, shift_clocks = read_sdc(args.shift_sdc)

    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"pinmap: {name} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        side = side_of(box, die)
        if side is None:
            sys.exit(f"pinmap: {name} does not lie on exactly one edge of the die")
        func_entry = func.get(name, {})
        shift_entry = shift.get(name, {})
        clock = func_entry.get("clock")
        # a port held constant in shift with no delay there (the resets) keeps its func clock; any
        # other port has the same clock in both modes
        held_in_shift = "constant" in shift_entry and "clock" not in shift_entry
        if clock not in func_clocks or (shift_entry.get("clock") != clock and not held_in_shift):
            sys.exit(f"pinmap: {name} is on clock {clock} in func and {shift_entry.get('clock')} in shift")
        rows.append({
            "port": name,
            "direction": bterm.getIoType().lower(),
            "side": side,
            "layer": box.getTechLayer().getName(),
            "x_um": f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}",
            "y_um": f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}",
            "clock": clock,
            "func_max_ps": number(func_entry.get("max")),
            "func_min_ps": number(func_entry.get("min")),
            "shift_max_ps": number(shift_entry.get("max")),
            "shift_min_ps": number(shift_entry.get("min")),
            "func_constant": func_entry.get("constant", ""),
            "shift_constant": shift_entry.get("constant", ""),
        })

    # edges in the order west, north, east, south; along each, north to south or west to east
    def order(row):
        along = float(row["y_um"]) if row["side"] in ("west", "east") else float(row["x_um"])
        return SIDES.index(row["side"]), -along if row["side"] in ("west", "east") else along

    rows.sort(key=order)
    with open(args.csv, "w", newline="") as out:
        out.write(f"# generated by flow/views/pinmap.py from {args.database} ({args.run}), {args.func_sdc} "
                  f"and {args.shift_sdc}\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    # the minimum delays go into the text when each mode has one value for all
    minimums = {mode: {row[f"{mode}_min_ps"] for row in rows if row[f"{mode}_min_ps"]} for mode in ("func", "shift")}

    def budget(row, mode):
        if row[f"{mode}_constant"]:
            return f"held at {row[f'{mode}_constant']}"
        if row[f"{mode}_max_ps"] == "":
            return "clock"
        if len(minimums[mode]) == 1:
            return row[f"{mode}_max_ps"]
        return f"{row[f'{mode}_max_ps']} (min {row[f'{mode}_min_ps']})"

    header = ["Port", "Dir", "Side", "Layer", "x (um)", "y (um)", "Clock", "Func budget (ps)", "Shift budget (ps)"]
    table = [[row["port"], {"input": "in", "output": "out"}.get(row["direction"], row["direction"]), row["side"],
              row["layer"], row["x_um"], row["y_um"], row["clock"], budget(row, "func"), budget(row, "shift")]
             for row in rows]
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    text = (f"The {len(rows)} signal ports of ``porpoise_fec`` as placed in the final database of the flow "
            f"variant ``{args.run}`` "
            f"({', '.join(f'{counts[side]} {side}' for side in SIDES)}), in order along each edge from north "
            f"to south or from west to east. Positions are pin centres from the die's lower left corner. A budget "
            f"is the outside delay of the port, counted from the mean clock arrival at the block's registers, "
            f"as the constraints of each mode set it. The func mode runs core_clk at "
            f"{func_clocks['core_clk']:g} ps and fabric_clk at {func_clocks['fabric_clk']:g} ps, and the shift "
            f"mode runs both at {shift_clocks['core_clk']:g} ps.")
    if len(minimums["func"]) == 1 and minimums["func"] == minimums["shift"]:
        text += f" The minimum delay of every port is {next(iter(minimums['func']))} ps in both modes."
    else:
        for mode in ("func", "shift"):
            if len(minimums[mode]) == 1:
                text += f" The minimum delay of every port in {mode} is {next(iter(minimums[mode]))} ps."
    with open(args.rst, "w") as out:
        out.write(f".. generated by flow/views/pinmap.py from the final database of {args.run} and the SDC "
                  f"views of both modes; do not edit\n\n")
        out.write("Porpoise-FEC pin map\n====================\n\n")
        out.write(textwrap.fill(text, width=110) + "\n\n")
        out.write(rule + "\n")
        out.write("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for line in table:
            out.write("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    print(f"pinmap: {len(rows)} ports, " + ", ".join(f"{counts[side]} {side}" for side in SIDES)
          + f"; {args.csv}, {args.rst}")


if __name__ == "__main__":
    main()
