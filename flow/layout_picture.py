import argparse
import colorsys
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

# openroad -python -exit -no_splash flow/layout_picture.py FINAL.odb OUT.png
WIDTH = 800
MARGIN = 2.0
STRAP_LAYERS = ("M8", "M9")
SLICES = 16

CLOCK_TREE = re.compile(r"^((core|fabric)_clk_(root|h\d+|tap|leaf|macro|delay)_|port_clock_)")
BUFFERS = re.compile(r"^(hold|wire|load_slew|rebuffer|input|output|scan_in_buffer|scan_out_buffer)\d+$")
SYNDROME_SLICE = re.compile(r"^u_decoder_core\.u_syndrome_array\.g_slice\\?\[(\d+)\\?\]\.")
LANE_SLICE = re.compile(r"^u_back_end\.g_lane\\?\[(\d+)\\?\]\.")
ROW_BUFFER = re.compile(r"g_buffer\\?\[(\d+)\\?\]")

UNITS = {
    "front end": (re.compile(r"^u_front_end\."), "#2ca02c"),
    "key solver": (re.compile(r"^u_decoder_core\.u_key_solver\."), "#9467bd"),
    "root counter": (re.compile(r"^u_decoder_core\.u_root_counter\."), "#e377c2"),
    "latency line": (re.compile(r"^u_back_end\.u_latency_line\."), "#d4b000"),
    "row buffer ports": (re.compile(r"^u_back_end\.u_buffer_ports\."), "#17becf"),
    "output and tags": (re.compile(r"^u_back_end\.u_output_stage\."), "#8c564b"),
    "control plane": (re.compile(r"^u_control_plane\."), "#bcbd22"),
    "clock tree": (CLOCK_TREE, "#303030"),
    "repair, port buffers": (BUFFERS, "#a8a8a8"),
}
PASS_THROUGH = "repair, port buffers"
MACRO_FILL = "#ececec"
MACRO_FRAME = "#707070"
STRAP_COLOR = (0x50, 0x50, 0x50)
STRAP_ALPHA = 0.2

# legend metrics in pixels of the default bitmap font
CHARACTER = 8
LINE = 15
SWATCH = 10


def slice_colors(first_hue, last_hue):
    # the hue steps from slice to slice and the lightness alternates, so that every border shows
    colors = []
    for index in range(SLICES):
        hue = (first_hue + (last_hue - first_hue) * index / (SLICES - 1)) / 360
        lightness = 0.42 if index % 2 == 0 else 0.64
        red, green, blue = colorsys.hls_to_rgb(hue, lightness, 0.75)
        colors.append(f"#{round(255 * red):02x}{round(255 * green):02x}{round(255 * blue):02x}")
    return colors


def unit_by_name(name):
    for pattern, kind in ((SYNDROME_SLICE, "syndrome"), (LANE_SLICE, "lane")):
        match = pattern.match(name)
        if match:
            return f"{kind} {int(match.group(1))}"
    return next((unit for unit, (pattern, _) in UNITS.items() if pattern.match(name)), None)


def driver_of(iterm):
    net = iterm.getNet()
    if net is None or not iterm.isInputSignal() or net.getSigType() == "CLOCK":
        return None
    source = net.getFirstOutput()
    return None if source is None else source.getInst()


def trace_logic(owner):
    # the synthesized logic has no hierarchy in its names. each cell joins the unit of the register
    # or macro that it feeds, the nearest first. buffers keep their own colour and pass the unit on,
    # and the clock tree ends the trace
    frontier = [(inst, unit) for inst, unit in owner.items()
                if unit not in (None, "clock tree", PASS_THROUGH)]
    seen = {inst.getId() for inst, _ in frontier}
    while frontier:
        reached = []
        for inst, unit in frontier:
            for iterm in inst.getITerms():
                driver = driver_of(iterm)
                if driver is None or driver.getId() in seen or driver not in owner:
                    continue
                seen.add(driver.getId())
                if owner[driver] is None:
                    owner[driver] = unit
                    reached.append((driver, unit))
                elif owner[driver] == PASS_THROUGH:
                    reached.append((driver, unit))
        frontier = reached

    # cells that feed no register take the unit of a cell that drives them
    changed = True
    while changed:
        changed = False
        for inst, unit in owner.items():
            if unit is not None:
                continue
            for iterm in inst.getITerms():
                driver = driver_of(iterm)
                if driver is not None and owner.get(driver) not in (None, "clock tree", PASS_THROUGH):
                    owner[inst] = owner[driver]
                    changed = True
                    break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database (6_final.odb)")
    parser.add_argument("output", help="PNG file to write")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"layout picture: {args.database} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None:
        sys.exit(f"layout picture: no block in {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    run = os.path.basename(os.path.dirname(os.path.abspath(args.database)))

    # units
    macros = []
    owner = {}
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "BLOCK":
            macros.append(inst)
            owner[inst] = "row buffer ports"
        elif kind == "CORE":
            owner[inst] = unit_by_name(inst.getName())
        else:
            continue
        if not inst.isPlaced():
            sys.exit(f"layout picture: {inst.getName()} is not placed in {args.database}")
    trace_logic(owner)
    cells = {inst: unit for inst, unit in owner.items() if inst.getMaster().getType() == "CORE"}

    wanted = list(UNITS) + [f"{kind} {index}" for kind in ("syndrome", "lane") for index in range(SLICES)]
    found = set(cells.values())
    missing = [unit for unit in wanted if unit not in found]
    if not macros or missing:
        sys.exit(f"layout picture: {args.database} has no cells of {', '.join(missing) or 'the row buffers'}")
    unassigned = sum(unit is None for unit in cells.values())
    print(f"layout picture: {len(cells)} cells, {unassigned} in no unit (drawn as buffers), "
          f"{len(macros)} macros")

    colors = {unit: color for unit, (_, color) in UNITS.items()}
    syndrome_colors = slice_colors(195, 250)
    lane_colors = slice_colors(0, 35)
    colors.update({f"syndrome {index}": color for index, color in enumerate(syndrome_colors)})
    colors.update({f"lane {index}": color for index, color in enumerate(lane_colors)})
    colors[None] = colors[PASS_THROUGH]

    layout = kdb.Layout()
    layout.dbu = 1 / dbu
    top = layout.create_cell(block.getName())
    styles = []

    def layer(fill, frame=None):
        index = layout.layer(len(styles), 0)
        styles.append((index, fill, frame or fill))
        return index

    # cells
    fills = {}
    for color in dict.fromkeys(colors.values()):
        fills[color] = layer(color)
    for inst, unit in cells.items():
        box = inst.getBBox()
        top.shapes(fills[colors[unit]]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # macros and die
    macro_layer = layer(MACRO_FILL, MACRO_FRAME)
    # the frame colour marks each text origin with a dot, and the text itself takes text-color
    text_layer = layer(None, "#ffffff")
    die_layer = layer(None, "#000000")
    for inst in macros:
        box = inst.getBBox()
        outline = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        top.shapes(macro_layer).insert(outline)
        index = ROW_BUFFER.search(inst.getName())
        name = f"row\nbuffer\n{index.group(1)}" if index else inst.getMaster().getName()
        label = kdb.Text(name, kdb.Trans(outline.center().x, outline.center().y))
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    die = block.getDieArea()
    die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    top.shapes(die_layer).insert(die_box)

    # legend under the die, laid out in pixels
    frame_width = die_box.width() + 2 * MARGIN * dbu
    scale = WIDTH / frame_width

    def at(x_pixels, y_pixels):
        return round(die_box.left + x_pixels / scale), round(die_box.bottom - MARGIN * dbu - y_pixels / scale)

    def swatch(x_pixels, y_pixels, width, index):
        left, bottom = at(x_pixels, y_pixels + SWATCH / 2)
        right, top_edge = at(x_pixels + width, y_pixels - SWATCH / 2)
        top.shapes(index).insert(kdb.Box(left, bottom, right, top_edge))

    def caption(x_pixels, y_pixels, string):
        x, y = at(x_pixels, y_pixels)
        text = kdb.Text(string, kdb.Trans(x, y))
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    column = (WIDTH - 2 * MARGIN * scale) / 4
    y = LINE
    for number, (kind, palette) in enumerate((("syndrome", syndrome_colors), ("lane", lane_colors))):
        x = number * 2 * column
        for index, color in enumerate(palette):
            swatch(x + index * SWATCH / 2, y, SWATCH / 2, fills[color])
        string = f"{kind} slices 0 (north) to {SLICES - 1}"
        caption(x + SLICES * SWATCH / 2 + SWATCH / 2, y, string)
        if len(string) * CHARACTER + SLICES * SWATCH / 2 + SWATCH > 2 * column:
            sys.exit(f"layout picture: legend entry '{string}' is wider than its column")
    entries = [(unit, fills[colors[unit]]) for unit in UNITS]
    entries.append(("fakeram_256x128 macro", macro_layer))
    on_white = [round(255 + STRAP_ALPHA * (value - 255)) for value in STRAP_COLOR]
    strap_layer = layer(None, "#" + "".join(f"{value:02x}" for value in on_white))
    entries.append((f"{' and '.join(STRAP_LAYERS)} power straps", strap_layer))
    for number, (string, index) in enumerate(entries):
        x = (number % 4) * column
        y = LINE * (2 + number // 4)
        if index == strap_layer:
            start, end = at(x, y), at(x + SWATCH, y)
            top.shapes(index).insert(kdb.Path([kdb.Point(*start), kdb.Point(*end)], 0))
        else:
            swatch(x, y, SWATCH, index)
        caption(x + SWATCH * 1.5, y, string)
        if len(string) * CHARACTER + SWATCH * 1.5 > column:
            sys.exit(f"layout picture: legend entry '{string}' is wider than its column")
    y += LINE
    caption(0, y, f"{block.getName()} {run}, {os.path.basename(args.database)}, drawn by flow/layout_picture.py")
    legend_bottom = y + LINE / 2

    # render
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-color", "#000000"), ("text-font", "0"), ("apply-text-trans", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.frame_color = int(frame[1:], 16)
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    left = (die_box.left - MARGIN * dbu) / dbu
    right = (die_box.right + MARGIN * dbu) / dbu
    top_edge = (die_box.top + MARGIN * dbu) / dbu
    bottom = die_box.bottom / dbu - MARGIN - legend_bottom / scale / dbu
    box = kdb.DBox(left, bottom, right, top_edge)
    height = round(WIDTH * box.height() / box.width())
    pixels = view.get_pixels_with_options(WIDTH, height, 0, 1, 0, box)

    # straps as faint hairlines, blended over the drawn cells
    x_scale = WIDTH / box.width()
    y_scale = height / box.height()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() not in STRAP_LAYERS:
                    continue
                first_x = int((shape.xMin() / dbu - box.left) * x_scale)
                last_x = int((shape.xMax() / dbu - box.left) * x_scale)
                first_y = int((box.top - shape.yMax() / dbu) * y_scale)
                last_y = int((box.top - shape.yMin() / dbu) * y_scale)
                if shape.getDX() > shape.getDY():
                    first_y = last_y = (first_y + last_y) // 2
                else:
                    first_x = last_x = (first_x + last_x) // 2
                for x in range(max(first_x, 0), min(last_x, WIDTH - 1) + 1):
                    for y in range(max(first_y, 0), min(last_y, height - 1) + 1):
                        color = pixels.pixel(x, y)
                        channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
                        blended = [round(value + STRAP_ALPHA * (strap - value))
                                   for value, strap in zip(channels, STRAP_COLOR)]
                        pixels.set_pixel(x, y, 0xff000000 | blended[0] << 16 | blended[1] << 8 | blended[2])

    # the writer fails silently, so an older picture must not be left to pass for the new one
    if os.path.exists(args.output):
        os.remove(args.output)
    pixels.write_png(args.output)
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.exit(f"layout picture: {args.output} was not written")
    print(f"layout picture: {args.output}, {WIDTH} x {height} px, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
