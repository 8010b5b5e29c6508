#!/usr/bin/env python3
import argparse
import math
import re
import sys

import odb

# the outline was fixed at RTL freeze from the first synthesis at 54% utilization and a 2:1 aspect.
# later RTL changes fill it further, and a netlist that would fill it past 58% stops the flow
CORE_WIDTH = 270432
CORE_HEIGHT = 135540
MAX_UTILIZATION = 0.58
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
TAP_CELL = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25.0
MACRO = "fakeram_256x128"

# sizes in nm; 432 nm holds whole sites (54 nm) and whole M3 and M5 tracks (36 and 48 nm)
X_GRID = 432
MARGIN = 2160

# the channel east of each macro keeps 10 um of row between its halos for the read capture
# registers and pin escapes. wider channels stood mostly empty, and global placement filled the
# one east of buffer 0 with logic from the west columns, whose wires then crossed the macro on M6
MACRO_HALO = 1296
CHANNEL_ROWS = 10000

FLOP = re.compile(r"^(DFF|SDF)")

# columns west to east beside the macro row, found by their registers
COLUMNS = {
    "front end": re.compile(r"^u_front_end\."),
    "syndrome": re.compile(r"g_slice\\?\[\d+\\?\]"),
    "lanes": re.compile(r"g_lane\\?\[\d+\\?\]"),
    "output": re.compile(r"^(u_back_end\.u_output_stage|u_control_plane\.(g_match|u_trigger_sequencer))"),
}


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def logic_owners(block, registers):
    # each logic cell joins the register (or macro) that it feeds, the nearest one first
    owner = dict(registers)
    frontier = list(registers)
    while frontier:
        reached = []
        for inst in frontier:
            unit = owner[inst]
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal():
                    continue
                for source in net.getITerms():
                    if not source.isOutputSignal():
                        continue
                    driver = source.getInst()
                    if driver not in owner:
                        owner[driver] = unit
                        reached.append(driver)
                    break
        frontier = reached
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized database (1_synth.odb)")
    parser.add_argument("output", help="make fragment to write")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.netlist)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if dbu != 1000:
        sys.exit(f"outline: sizes are in nm, and the database has {dbu} units a micron")

    scan_master = db.findMaster(SCAN_FLOP)
    tap_master = db.findMaster(TAP_CELL)
    if scan_master is None or tap_master is None:
        sys.exit(f"outline: {SCAN_FLOP} or {TAP_CELL} is not in the database")
    scan_area = scan_master.getWidth() * scan_master.getHeight()
    tap_area = tap_master.getWidth() * tap_master.getHeight()
    row_height = scan_master.getHeight()

    # cell areas, each flop at the scan flop's size
    logic_area = 0
    flop_area = 0
    flops = 0
    macros = []
    registers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros.append(master)
            registers[inst] = None
            continue
        if master.isEndCap() or master.getName() == TAP_CELL:
            continue
        area = master.getWidth() * master.getHeight()
        if not FLOP.match(master.getName()):
            logic_area += area
            continue
        flop_area += max(area, scan_area)
        flops += 1
        registers[inst] = next((unit for unit, pattern in COLUMNS.items()
                                if pattern.search(inst.getName())), None)

    # a column holds its registers and the logic in front of them
    unit_area = dict.fromkeys(COLUMNS, 0)
    for inst, unit in logic_owners(block, registers).items():
        master = inst.getMaster()
        if unit is None or master.getType() == "BLOCK":
            continue
        area = master.getWidth() * master.getHeight()
        if FLOP.match(master.getName()):
            area = max(area, scan_area)
        unit_area[unit] += area

    buffers = [m for m in macros if m.getName() == MACRO]
    if len(buffers) != 4 or len(macros) != 4:
        sys.exit(f"outline: expected four {MACRO} and no other macro, found "
                 f"{', '.join(sorted(m.getName() for m in macros)) or 'none'}")
    macro_width = buffers[0].getWidth()
    macro_height = buffers[0].getHeight()
    macro_area = sum(m.getWidth() * m.getHeight() for m in macros)
    cell_area = logic_area + flop_area

    # taps: two end caps a row segment, one tap every two distances a row in between
    width = CORE_WIDTH
    height = CORE_HEIGHT
    rows = height // row_height
    rows_beside = int(math.ceil((macro_height + MACRO_HALO) / row_height))
    free_length = width - len(macros) * (macro_width + 2 * MACRO_HALO)
    taps = (2 * rows + 2 * len(macros) * rows_beside
            + int(rows * free_length / (2 * TAP_DISTANCE * dbu)))
    utilization = (cell_area + macro_area + taps * tap_area) / (width * height)
    if utilization > MAX_UTILIZATION:
        sys.exit(f"outline: the netlist fills the frozen core to {100 * utilization:.2f}%, "
                 f"over {100 * MAX_UTILIZATION:.0f}%")

    missing = [unit for unit, area in unit_area.items() if area == 0]
    if missing:
        sys.exit(f"outline: no registers found for {', '.join(missing)}")

    # the macro row takes its own width, and the columns beside it share the rest of the core in
    # proportion to their cell area, so that each column is filled to the same density
    pitch = snap_up(macro_width + CHANNEL_ROWS + 2 * MACRO_HALO, X_GRID)
    channel = pitch - macro_width
    macro_row = len(macros) * pitch
    free = width - macro_row
    share = sum(unit_area.values()) / (height * free)
    column = {unit: round(area / (height * share) / X_GRID) * X_GRID
              for unit, area in unit_area.items()}
    column["output"] = free - column["front end"] - column["syndrome"] - column["lanes"]
    macro_x = MARGIN + column["front end"] + column["syndrome"] + MACRO_HALO
    lane_x = MARGIN + column["front end"] + column["syndrome"] + macro_row

    def um(value):
        return f"{value / dbu:.3f}"

    def um2(value):
        return f"{value / dbu / dbu:.1f}"

    derivation = [
        f"standard cells {um2(cell_area)} um2 ({flops} flops at {SCAN_FLOP}, "
        f"{um2(flop_area)} um2, logic {um2(logic_area)} um2)",
        f"macros {len(macros)} x {MACRO} {um2(macro_area)} um2",
        f"taps and end caps about {taps}, {um2(taps * tap_area)} um2",
        f"core frozen at {um(width)} x {um(height)} um = {um2(width * height)} um2, "
        f"utilization {100 * utilization:.2f}%, aspect {width / height:.3f}",
        f"die margin {um(MARGIN)} um",
        f"macro row {um(macro_row)} um ({len(macros)} x {um(macro_width)} um macro and "
        f"{um(channel)} um channel, halo {um(MACRO_HALO)} um)",
        f"registers and their logic beside it {um2(sum(unit_area.values()))} um2, "
        f"{100 * share:.1f}% of the {um(free)} um left",
        f"columns: front end {um(column['front end'])} um, syndrome slices {um(column['syndrome'])} um, "
        f"macro row, lane slices {um(column['lanes'])} um, output {um(column['output'])} um",
    ]
    for line in derivation:
        print(f"outline: {line}")

    syndrome_x = macro_x - MACRO_HALO - column["syndrome"]
    with open(args.output, "w") as out:
        out.write(f"# generated by flow/floorplan/outline.py from {args.netlist}\n")
        for line in derivation:
            out.write(f"# {line}\n")
        out.write(f"export DIE_AREA = 0 0 {um(width + 2 * MARGIN)} {um(height + 2 * MARGIN)}\n")
        out.write(f"export CORE_AREA = {um(MARGIN)} {um(MARGIN)} "
                  f"{um(MARGIN + width)} {um(MARGIN + height)}\n")
        out.write(f"export FLOORPLAN_MACRO_X = {um(macro_x)}\n")
        out.write(f"export FLOORPLAN_MACRO_PITCH = {um(pitch)}\n")
        out.write(f"export FLOORPLAN_MACRO_HALO = {um(MACRO_HALO)}\n")
        out.write(f"export FLOORPLAN_SYNDROME_X = {um(syndrome_x)} {um(macro_x - MACRO_HALO)}\n")
        out.write(f"export FLOORPLAN_LANE_X = {um(lane_x)} {um(lane_x + column['lanes'])}\n")


if __name__ == "__main__":
    main()
