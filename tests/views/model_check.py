#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 1.0
CSV_COLUMNS = ["port", "direction", "clock", "arc", "transition", "block_ps", "derated_ps", "slack_ps", "sram"]
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)

# model arc for each of the block's figures
ARCS = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "output_max": "rising_edge",
    "tree_min": "min_clock_tree_path",
    "tree_max": "max_clock_tree_path",
}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, quoted, mark, word = match.groups()
        if comment:
            continue
        if quoted:
            yield quoted[1:-1]
        elif mark:
            yield mark
        elif word:
            yield word


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def arguments():
        nonlocal index
        values = []
        index += 1
        while stream[index] != ")":
            if stream[index] != ",":
                values.append(stream[index])
            index += 1
        index += 1
        return values

    def group_body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                value = stream[index + 1]
                index += 2
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = value
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    index += 1
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attributes[name] = values
            else:
                raise ValueError(f"unexpected {stream[index]!r} after {name}")
        index += 1

    if stream[0] != "library" or stream[1] != "(":
        raise ValueError("the file does not start with a library group")
    index = 1
    library = Group("library", arguments())
    if stream[index] != "{":
        raise ValueError("library group has no body")
    index += 1
    group_body(library)
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise ValueError(f"{table.kind} has {len(values)} values and no index")
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values) or load is None:
        raise ValueError(f"{table.kind} has {len(index)} indices, {len(values)} values, load {load}")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (load - low) * (values[position] - values[position - 1]) / (high - low)


def model_pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from model_pins(child)


def model_arcs(library):
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"the library has {len(cells)} cells")
    pins = {}
    for pin in model_pins(cells[0]):
        arcs = {}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            if kind in arcs:
                raise ValueError(f"pin {pin.args[0]} has two {kind} arcs")
            arcs[kind] = timing
        capacitance = float(pin.attributes.get("capacitance", "0"))
        pins[pin.args[0]] = (pin.attributes.get("direction"), capacitance, arcs)
    return pins


def arc_value(timing, transition, load):
    kinds = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}[transition]
    tables = [group for group in timing.groups if group.kind in kinds]
    if len(tables) != 1:
        raise ValueError(f"{len(tables)} {transition} tables")
    return table_value(tables[0], load)


def read_sdc(path):
    loads = {}
    derates = {}
    port = re.compile(r"\[get_ports \{([^}]*)\}\]")
    with open(path) as sdc:
        for line in sdc:
            if line.startswith("set_load"):
                value = re.search(r"-pin_load\s+([-\d.]+)", line)
                names = port.search(line)
                if not value or not names:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                for name in names.group(1).split():
                    loads[name] = float(value.group(1))
            elif re.match(r"set_timing_derate (-early|-late) [\d.]+\s*$", line):
                side, value = line.split()[1:3]
                derates[side] = float(value)
    if set(derates) != {"-early", "-late"}:
        raise ValueError(f"{path} has no design-wide early and late derate")
    return loads, derates


def bus(name):
    return name.split("[")[0]


def worst(table, key, value):
    if table.get(key) is None or value > table[key]:
        table[key] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty model written by flow/views/model.tcl")
    parser.add_argument("figures", help="the block's own figures at its ports from the same session")
    parser.add_argument("sdc", help="the SDC view that the session read, for loads and derates")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        with open(args.model) as stream:
            library = parse_liberty(stream.read())
        pins = model_arcs(library)
        loads, derates = read_sdc(args.sdc)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL model_check: {error}")

    rows = defaultdict(list)
    with open(args.figures, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CSV_COLUMNS:
            sys.exit(f"FAIL model_check: {args.figures} does not have the columns {CSV_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(CSV_COLUMNS):
                sys.exit(f"FAIL model_check: {args.figures} line {number} has {len(row)} fields")
            entry = dict(zip(CSV_COLUMNS, row))
            rows[entry["port"]].append(entry)

    for name in sorted(set(pins) - set(rows)):
        fail(f"{name} is in the model and has no figures from the block")
    for name in sorted(set(rows) - set(pins)):
        fail(f"{name} has figures from the block and is not in the model")

    sram_paths = 0
    compared = 0
    largest = defaultdict(float)
    later = defaultdict(dict)
    margins = defaultdict(dict)
    slacks = defaultdict(dict)
    latencies = defaultdict(dict)
    for name, entries in sorted(rows.items()):
        if name not in pins:
            continue
        direction, capacitance, arcs = pins[name]
        # the top adds the pin's own capacitance, the port's net inside the block, to its load
        load = loads[name] + capacitance if name in loads else None
        used = set()
        for entry in entries:
            arc = entry["arc"]
            if arc == "supply":
                if arcs:
                    fail(f"supply pin {name} has model arcs {sorted(arcs)}")
                continue
            if entry["direction"] != direction:
                fail(f"{name} is {direction} in the model and {entry['direction']} in the block")
            if entry["block_ps"] == "":
                continue
            transition = entry["transition"]
            block = float(entry["block_ps"])
            derated = float(entry["derated_ps"])
            sram_paths += entry["sram"] == "1"
            if arc.startswith("tree"):
                latencies[name][f"{arc} {transition}"] = (block, derated)
                if arc == "tree_mean":
                    continue
            if entry["slack_ps"]:
                kind = "setup" if arc in ("setup", "output_max") else "hold"
                worst(slacks[bus(name)], kind, -float(entry["slack_ps"]))

            timing = arcs.get(ARCS["output_max" if arc == "output_min" else arc])
            if timing is None:
                fail(f"{name}: the block has a {arc} figure and the model no {ARCS[arc]} arc")
                continue
            related = timing.attributes.get("related_pin", name if arc.startswith("tree") else None)
            if related != entry["clock"]:
                fail(f"{name}: {timing.attributes.get('timing_type')} arc related to {related}, "
                     f"the block's path to {entry['clock']}")
            try:
                value = arc_value(timing, transition, load if direction == "output" else None)
            except ValueError as error:
                fail(f"{name} {timing.attributes.get('timing_type')}: {error}")
                continue

            # a Liberty arc has one delay, from the latest path; the top's hold check derates it early
            # against the block's earliest path
            if arc == "output_min":
                worst(margins[bus(name)], "output hold", value * derates["-early"] - derated)
                continue

            used.add((ARCS[arc], transition))
            difference = value - block
            compared += 1
            # an output arc lumps the port's wire into its driver's load, so it may only be later than
            # the block's own path; every other arc must equal it
            if arc == "output_max":
                worst(later, bus(name), difference)
                wrong = difference < -args.tolerance
            else:
                largest[arc] = max(largest[arc], abs(difference))
                wrong = abs(difference) > args.tolerance
            if wrong:
                fail(f"{name} {ARCS[arc]} {transition}: model {value:.2f} ps, block {block:.2f} ps, "
                     f"difference {difference:+.2f} ps beyond {args.tolerance} ps")

            # what the model leaves to the top: check arcs take no derate there, and delay arcs are
            # derated like its own cells
            if arc in ("setup", "hold"):
                worst(margins[bus(name)], f"input {arc}", derated - value)
            elif arc == "output_max":
                worst(margins[bus(name)], "output setup", derated - value * derates["-late"])

        for kind, timing in arcs.items():
            for transition in ("rise", "fall"):
                try:
                    arc_value(timing, transition, load)
                except ValueError:
                    continue
                if (kind, transition) not in used:
                    fail(f"{name}: model arc {kind} {transition} has no figure from the block")

    comment = library.attributes.get("comment", "")
    if sram_paths and not comment.startswith("Estimate"):
        fail(f"{sram_paths} block paths pass a row buffer and the model is not marked as an estimate")
    if not sram_paths and comment.startswith("Estimate"):
        fail("the model is marked as an estimate and no block path passes a row buffer")
    if compared == 0:
        fail("no arc was compared")

    print(f"model {args.model}: {len(pins)} pins, {compared} arc tables compared, tolerance {args.tolerance} ps")
    print("largest difference, ps: " + ", ".join(f"{arc} {value:.3f}" for arc, value in sorted(largest.items())))
    print(f"comment: {comment}")
    for name, figures in sorted(latencies.items()):
        print(f"{name} rising edge latency to the registers, ps: "
              + ", ".join(f"{arc.split()[0][5:]} {figures[arc][0]:.1f}" for arc in
                          ("tree_min rise", "tree_mean rise", "tree_max rise") if arc in figures)
              + " (derated " + ", ".join(f"{figures[arc][1]:.1f}" for arc in
                                        ("tree_min rise", "tree_mean rise", "tree_max rise") if arc in figures) + ")")
    print("bus, worst signed-off slack (setup, hold), model's output arc later than the block by, "
          "margin the top must keep beyond the model (input setup, input hold, output setup, output hold), ps")
    for name in sorted(set(slacks) | set(margins)):
        fields = [-slacks[name]["setup"] if "setup" in slacks[name] else None,
                  -slacks[name]["hold"] if "hold" in slacks[name] else None, later.get(name)]
        fields += [margins[name].get(label) for label in ("input setup", "input hold", "output setup", "output hold")]
        print(name + "," + ",".join("" if value is None else f"{value:.1f}" for value in fields))

    if failures:
        print(f"model_check: {len(failures)} failures")
        sys.exit(1)
    print("model_check: passed")


if __name__ == "__main__":
    main()
