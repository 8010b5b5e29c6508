#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "clock", "kind", "internal_w", "switching_w", "leakage_w"]
GROUPS = ["clock network", "registers", "logic", "row buffers"]


def group_of(row):
    if row["kind"] != "-":
        return "clock network"
    if re.match(r"(SDF|DFF|DHL|DLL)", row["cell"]):
        return "registers"
    if row["cell"].startswith("fakeram_256x128"):
        return "row buffers"
    return "logic"


def main(paths):
    if not paths:
        sys.exit("usage: power_groups.py power_estimate_instances.tsv ...")
    for path in map(Path, paths):
        sums = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
        with path.open() as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != HEADER:
                sys.exit(f"{path}: header {reader.fieldnames}, expected {HEADER}")
            for row in reader:
                entry = sums[group_of(row)]
                entry[0] += 1
                for index, column in enumerate(HEADER[4:], 1):
                    entry[index] += float(row[column])
        if sum(entry[0] for entry in sums.values()) == 0:
            sys.exit(f"{path}: no instances")
        print(path)
        total = 0.0
        for group, (count, internal, switching, leakage) in sums.items():
            power = internal + switching + leakage
            total += power
            print(f"  {group:14} {count:6d} cells {power * 1e3:9.4f} mW "
                  f"(internal {internal * 1e3:.4f}, switching {switching * 1e3:.4f}, leakage {leakage * 1e3:.4f})")
        print(f"  {'total':14} {total * 1e3:22.4f} mW")


if __name__ == "__main__":
    main(sys.argv[1:])
