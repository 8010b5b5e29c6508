"""Hold slack movement of the scan shift inputs from the global-route table of scan_hold_paths.tcl
to each routed table, split into clock, data and library check parts, over every SI endpoint, those
across clock gates, those below one gate, and those across gates within --near of zero at global
route; then the last table against sign-off's shift-mode slacks (sta.tsv) at each corner given."""
import argparse
import csv
import math
import sys

COLUMNS = ["corner", "endpoint", "startpoint", "kind", "across", "end_gate", "start_gate", "slack",
           "arrival", "required", "check", "capture", "launch", "crpr"]
NUMBERS = ["slack", "arrival", "required", "check", "capture", "launch", "crpr"]
QUANTILES = [("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05), ("median", 0.5)]
SIGNOFF_CORNERS = {"fast": "FF", "slow": "SS"}


def fail(message):
    raise SystemExit(f"scan_hold_movement: {message}")


def read_paths(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            if row["kind"] not in ("check", "output", "none"):
                fail(f"{path}:{number}: unknown kind {row['kind']!r}")
            for name in NUMBERS:
                text = row[name]
                if text == "NA":
                    row[name] = None
                    continue
                try:
                    row[name] = float(text)
                except ValueError:
                    fail(f"{path}:{number}: {name} {text!r} is not a number")
            if row["kind"] == "check" and any(row[name] is None for name in NUMBERS):
                fail(f"{path}:{number}: a check without all its numbers")
            key = (row["corner"], row["endpoint"])
            if key in rows:
                fail(f"{path}:{number}: {key} given twice")
            rows[key] = row
    if not rows:
        fail(f"{path}: no paths")
    return rows


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line of {len(fields)} fields")
            if fields[5] in slacks:
                fail(f"{path}:{number}: {fields[5]} given twice")
            try:
                slacks[fields[5]] = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
    if not slacks:
        fail(f"{path}: no hold slack lines")
    return slacks


def parts(row):
    """Clock, data and check terms of a hold slack: slack = data - clock - check, where the clock
    term is capture minus launch clock arrival with the uncertainty and the reconvergence credit."""
    clock = row["required"] - row["check"] - row["launch"]
    data = row["arrival"] - row["launch"]
    if abs(data - clock - row["check"] - row["slack"]) > 0.005:
        fail(f"{row['corner']} {row['endpoint']}: parts do not add up to the slack")
    return clock, data, row["check"]


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def summary(values):
    return [f"{min(values):+.1f}"] + [f"{quantile(values, fraction):+.1f}" for _, fraction in QUANTILES]


def movement(before, after, corner, label, near):
    shift_inputs = sorted(name for (row_corner, name), row in before.items()
                          if row_corner == corner and name.endswith("/SI"))
    if not shift_inputs:
        fail(f"{label}: no SI endpoint at {corner}")
    groups = ("all", "across", "below one gate", f"across, under {near:g} ps")
    changes = {group: [] for group in groups}
    counts = {"start changed": 0, "gates differ": 0, "no path": 0}
    for name in shift_inputs:
        first = before[(corner, name)]
        second = after.get((corner, name))
        if second is None:
            fail(f"{label}: {name} at {corner} missing from the second table")
        if first["kind"] != second["kind"]:
            fail(f"{label}: {name} at {corner} is {first['kind']} then {second['kind']}")
        if first["kind"] == "none":
            counts["no path"] += 1
            continue
        if first["startpoint"] != second["startpoint"]:
            counts["start changed"] += 1
        if first["across"] != second["across"]:
            counts["gates differ"] += 1
        clock_1, data_1, check_1 = parts(first)
        clock_2, data_2, check_2 = parts(second)
        change = (second["slack"] - first["slack"], -(clock_2 - clock_1), data_2 - data_1, -(check_2 - check_1))
        changes["all"].append(change)
        changes["across" if first["across"] == "1" else "below one gate"].append(change)
        if first["across"] == "1" and first["slack"] < near:
            changes[groups[3]].append(change)
    for group in groups:
        if not changes[group]:
            fail(f"{label}: no {group} SI endpoint at {corner}")
    return changes, counts


def print_movement(changes, counts, corner, label):
    print(f"{label}, {corner}: {len(changes['all'])} SI endpoints with a hold path, {counts['no path']} without;"
          f" start changed at {counts['start changed']}, gate classes differ at {counts['gates differ']}")
    print(f"  {'group':<22}{'part':<8}{'count':>7}{'min':>8}" + "".join(f"{name:>8}" for name, _ in QUANTILES)
          + f"{'max':>8}")
    for group in changes:
        for index, part in enumerate(("total", "clock", "data", "check")):
            values = [change[index] for change in changes[group]]
            print(f"  {group:<22}{part:<8}{len(values):>7}" + "".join(f"{cell:>8}" for cell in summary(values))
                  + f"{max(values):>+8.1f}")


def print_outputs(before, after, corner, label):
    for (row_corner, name), first in sorted(before.items()):
        if row_corner != corner or not name.startswith("scan_out"):
            continue
        second = after.get((corner, name))
        if second is None or first["kind"] != "output" or second["kind"] != "output":
            fail(f"{label}: {name} at {corner} has no output path in both tables")
        print(f"  {name}: {first['slack']:+.1f} -> {second['slack']:+.1f} ps ({second['slack'] - first['slack']:+.1f})")


def print_signoff(routed, signoff, corner, path, show):
    differences = []
    rows = [row for (row_corner, name), row in routed.items()
            if row_corner == corner and name.endswith("/SI") and row["kind"] == "check"]
    for row in rows:
        if row["endpoint"] not in signoff:
            fail(f"{path}: no hold slack for {row['endpoint']}")
        differences.append((signoff[row["endpoint"]] - row["slack"], row))
    values = [difference for difference, _ in differences]
    print(f"sign-off shift {SIGNOFF_CORNERS[corner]} less the routed session at {corner}, {len(values)} SI endpoints:"
          f" min {min(values):+.2f}, median {quantile(values, 0.5):+.2f}, max {max(values):+.2f} ps,"
          f" {sum(abs(value) <= 0.5 for value in values)} within 0.5 ps")
    for difference, row in differences:
        if abs(difference) > 0.5:
            print(f"  over 0.5 ps: {row['endpoint']} from {row['startpoint']}: sign-off {signoff[row['endpoint']]:+.2f},"
                  f" session {row['slack']:+.2f} ps")
    for _, row in sorted(differences, key=lambda item: signoff[item[1]["endpoint"]])[:show]:
        print(f"  {row['endpoint']}: sign-off {signoff[row['endpoint']]:+.2f}, session {row['slack']:+.2f} ps,"
              f" across {row['across']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("global_route", help="table of the global-route database")
    parser.add_argument("routed", nargs="+", help="tables of routed databases, each compared with the first")
    parser.add_argument("--signoff", action="append", default=[], metavar="CORNER=STA_TSV",
                        help="sign-off's shift-mode sta.tsv for a corner (fast or slow), compared with the last table")
    parser.add_argument("--near", type=float, default=40.0,
                        help="global-route hold slack (ps) under which the SI endpoints across gates are also grouped")
    parser.add_argument("--show", type=int, default=5, help="worst sign-off SI endpoints listed")
    arguments = parser.parse_args()

    before = read_paths(arguments.global_route)
    corners = sorted({corner for corner, _ in before})
    tables = [(path, read_paths(path)) for path in arguments.routed]
    for path, after in tables:
        label = f"{arguments.global_route} to {path}"
        for corner in corners:
            changes, counts = movement(before, after, corner, label, arguments.near)
            print_movement(changes, counts, corner, label)
            print_outputs(before, after, corner, label)
    last = tables[-1][1]
    for item in arguments.signoff:
        corner, _, path = item.partition("=")
        if corner not in SIGNOFF_CORNERS or not path:
            fail(f"--signoff {item!r}: not CORNER=STA_TSV with CORNER fast or slow")
        print_signoff(last, read_signoff(path), corner, path, arguments.show)


if __name__ == "__main__":
    sys.exit(main())
