#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# Layout picture with standard cells coloured by unit
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_attribution import PHYSICAL_CELL, InputError, attribute, kit_lef_files, read_lef

# Legend entries: key, label, colour
UNIT_STYLE = (
    ("u_ca_capture_a", "CA capture A", 0x1f5fa8),
    ("u_ca_capture_b", "CA capture B", 0x74a9e0),
    ("u_ca_decoder_a", "Decoder A", 0x2a8a3a),
    ("u_ca_decoder_b", "Decoder B", 0x8fd48c),
    ("u_rank_state", "Rank state", 0x7b4fb0),
    ("u_bank_tracker_a", "Bank tracker A", 0xc62828),
    ("u_bank_tracker_b", "Bank tracker B", 0xf29a96),
    ("u_mr_image_a", "MR image A", 0x7a4b2a),
    ("u_mr_image_b", "MR image B", 0xc9a27e),
    ("u_idle_predictor", "Idle predictor", 0xf08a00),
    ("u_engine_port", "Engine port", 0xd93fb0),
    ("u_clock_reset", "Clocks and resets", 0x00a5b8),
    ("top", "Top level", 0xb5b21e),
    ("support", "Clock tree and scan", 0x808080),
    ("physical", "Fill, taps, decaps", 0xe2e2e2),
    ("spare", "Spare cells", 0x000000),
)

# Spare cells for metal-only changes carry this prefix; the legend shows
# them only where the layout has some.
SPARE_PREFIX = "spare_"

MACRO_GROUPS = (
    (re.compile(r"^u_bank_tracker_a\.g_macro\[\d+\]\.u_bank_table\."), "Bank tables A"),
    (re.compile(r"^u_bank_tracker_a\.g_macro\[\d+\]\.u_histogram\."), "Histograms A"),
    (re.compile(r"^u_bank_tracker_b\.g_macro\[\d+\]\.u_bank_table\."), "Bank tables B"),
    (re.compile(r"^u_bank_tracker_b\.g_macro\[\d+\]\.u_histogram\."), "Histograms B"),
    (re.compile(r"^u_mr_image_a\.u_memory\."), "MR image A"),
    (re.compile(r"^u_mr_image_b\.u_memory\."), "MR image B"),
)

STRAP_LAYERS = ("M7",)
STRAP_COLOUR = 0xaab6c8
OUTLINE_COLOUR = 0x202020
BACKGROUND = "#ffffff"
GATE_COLOUR = 0xffe100


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Die box, placed components and supply stripes of a DEF, in DEF units."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} cannot be read")
    units = die = None
    components = []
    stripes = []
    declared = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] == "SPECIALNETS":
                    section = "specialnets"
            elif words[0] == "END" and words[1].lower() == section:
                section = None
            elif section == "components":
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if not match:
                    raise InputError(f"{path}: cannot parse component '{line.strip()[:80]}'")
                name, master, _, x, y, orientation = match.groups()
                if orientation not in ("N", "S", "FN", "FS"):
                    raise InputError(f"{path}: {name} has orientation {orientation}")
                components.append((name.replace("\\", ""), master, int(x), int(y)))
            elif section == "specialnets":
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+"
                                  r"\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and match.group(1) in STRAP_LAYERS:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = int(x1) if x2 == "*" else int(x2)
                    y2 = int(y1) if y2 == "*" else int(y2)
                    stripes.append((layer, int(width), int(x1), int(y1), x2, y2))
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if declared is None or len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    if not stripes:
        raise InputError(f"{path}: no supply stripe on {', '.join(STRAP_LAYERS)}")
    return units, die, components, stripes


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def text_region(generator, text, height, dbu):
    """Text as polygons, with a cap height of about height in microns."""
    unit = generator.text("E", dbu, 1.0).bbox().height() * dbu
    return generator.text(text, dbu, height / unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("netlist", help="flat netlist of the same layout")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--oversampling", type=int, default=2)
    parser.add_argument("--gates", action="store_true", help="mark the clock gates")
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lef_files(arguments.platform))
        units, die, components, stripes = read_def(arguments.layout)
        result = attribute(arguments.netlist, masters)
    except (InputError, OSError) as error:
        print(f"FAIL layout_picture: {error}")
        return 2

    # one layer a legend entry
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}
    for number, (key, _, _) in enumerate(UNIT_STYLE):
        layers[key] = layout.layer(number + 1, 0)
    strap_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    plate_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    gate_layer = layout.layer(104, 0)

    # cells
    counts = {}
    gates = 0
    gate_mark = round(0.5 * units)
    for name, master_name, x, y in components:
        master = masters.get(master_name)
        if master is None or master.width is None:
            print(f"FAIL layout_picture: master {master_name} of {name} is in no LEF")
            return 2
        box = db.Box(x, y, x + round(master.width * units), y + round(master.height * units))
        if master.kind == "BLOCK":
            top.shapes(macro_layer).insert(box)
            continue
        if name.startswith(SPARE_PREFIX) and name in result.unit:
            key = "spare"
        elif name in result.unit:
            key = "support" if result.kind[name] == "support" else result.unit[name]
        elif PHYSICAL_CELL.match(master_name):
            key = "physical"
        else:
            print(f"FAIL layout_picture: {name} is in the layout but not in the netlist")
            return 2
        top.shapes(layers[key]).insert(box)
        counts[key] = counts.get(key, 0) + 1
        if arguments.gates and master_name.startswith("ICG"):
            top.shapes(gate_layer).insert(box.enlarged(gate_mark, gate_mark))
            gates += 1

    if arguments.gates and gates == 0:
        print(f"FAIL layout_picture: --gates given, but {arguments.layout} holds no clock gate")
        return 2

    missing = set(result.unit) - {name for name, _, _, _ in components}
    if missing:
        print(f"FAIL layout_picture: {len(missing)} netlist instances are not placed, such as {sorted(missing)[0]}")
        return 2

    # supply straps
    for layer, width, x1, y1, x2, y2 in stripes:
        half = width // 2
        top.shapes(strap_layer).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                              max(x1, x2) + half, max(y1, y2) + half))

    # macro group names
    generator = db.TextGenerator.default_generator()
    die_width = (die[2] - die[0]) / units
    text_height = die_width / 75.0
    for pattern, label in MACRO_GROUPS:
        boxes = [db.Box(x, y, x + round(masters[master].width * units), y + round(masters[master].height * units))
                 for name, master, x, y in components if pattern.match(name)]
        if not boxes:
            print(f"FAIL layout_picture: no macro of group {label}")
            return 2
        group = boxes[0]
        for box in boxes[1:]:
            group = group + box
        text = text_region(generator, label, text_height, layout.dbu)
        if text.bbox().width() > group.width() * 0.95:
            text = text.transformed(db.Trans(db.Trans.R90))
        shift = group.center() - text.bbox().center()
        text.move(shift.x, shift.y)
        top.shapes(plate_layer).insert(text.bbox().enlarged(round(0.4 * text_height * units)))
        top.shapes(text_layer).insert(text)

    # legend
    entries = [(layers[key], label) for key, label, _ in UNIT_STYLE if key != "spare" or counts.get(key)]
    entries += [(macro_layer, "Macros"), (strap_layer, "M7 supply straps")]
    if arguments.gates:
        entries.append((gate_layer, "Clock gates"))
    legend_x = die[2] + round(0.04 * die_width * units)
    step = (die[3] - die[1]) / len(entries)
    swatch = round(step * 0.55)
    for number, (layer, label) in enumerate(entries):
        y = die[3] - round((number + 0.8) * step)
        if layer == strap_layer:
            middle = legend_x + swatch // 2
            half = stripes[0][1] // 2
            top.shapes(layer).insert(db.Box(middle - half, y, middle + half, y + swatch))
        else:
            top.shapes(layer).insert(db.Box(legend_x, y, legend_x + swatch, y + swatch))
        text = text_region(generator, label, text_height, layout.dbu)
        text_y = y + (swatch - text.bbox().height()) // 2
        top.shapes(text_layer).insert(text.moved(legend_x + round(1.6 * swatch) - text.bbox().left,
                                                 text_y - text.bbox().bottom))
    top.shapes(macro_layer).insert(db.Box(*die))

    # view
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(layer_index, colour, solid=True, width=0):
        properties = lay.LayerProperties()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Fill goes first, so that the cells win the pixels they share with it.
    for key, _, colour in sorted(UNIT_STYLE, key=lambda style: style[0] != "physical"):
        add(layers[key], colour)
    add(strap_layer, STRAP_COLOUR, solid=False, width=1)
    add(macro_layer, OUTLINE_COLOUR, solid=False, width=2)
    add(plate_layer, 0xffffff)
    add(text_layer, OUTLINE_COLOUR)
    if arguments.gates:
        add(gate_layer, GATE_COLOUR)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")

    margin = 0.015 * die_width
    area = top.bbox().to_dtype(layout.dbu).enlarged(margin, margin)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, arguments.oversampling, 0, area, False)

    placed = sum(value for key, value in counts.items() if key != "physical")
    print(f"layout_picture: {arguments.picture}, {arguments.width} x {height} px, {placed} cells by unit "
          f"and {counts.get('physical', 0)} fill, tap and decap cells from {arguments.layout}"
          + (f", {gates} clock gates marked" if arguments.gates else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
