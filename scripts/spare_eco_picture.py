#!/usr/bin/env python3
# ==============================================================================
# spare_eco_picture.py
# Picture of the spares and wires a metal-only ECO used
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_wiring import InputError as WiringError, read_wiring
from eco_picture import cell_box, read_def, read_lef, text_region
from unit_attribution import PHYSICAL_CELL, InputError, kit_lef_files

GROUP_STYLE = (
    ("free", "Free spares", 0xf0b060),
    ("rewired", "Released cells rewired", 0x2a9d3a),
    ("used", "Spare gates used", 0xd62728),
    ("flop", "Spare flop used", 0x1f5fd0),
)
WIRE_COLOUR = 0x7b1fa2
CELL_COLOUR = 0xd8d8d8
PHYSICAL_COLOUR = 0xf2f2f2
OUTLINE_COLOUR = 0x202020
BACKGROUND = "#ffffff"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SEGMENT = re.compile(r"^segment \((-?\d+), (-?\d+)\) \((-?\d+), (-?\d+)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_layout", help="final DEF of the ECO")
    parser.add_argument("release_layout", help="final DEF of the release that the ECO changed")
    parser.add_argument("rerouted", help="names of the nets whose wiring changed")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--margin", type=float, default=4.0, help="um around the used spares")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversampling", type=int, default=2)
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lef_files(arguments.platform))
        units, die, components, nets = read_def(arguments.eco_layout, True)
        _, _, released, released_nets = read_def(arguments.release_layout, True)
        wiring, _ = read_wiring(arguments.eco_layout)
        with open(arguments.rerouted) as handle:
            rerouted = [line.strip() for line in handle if line.strip()]
    except (InputError, WiringError, OSError) as error:
        print(f"FAIL spare_eco_picture: {error}")
        return 2
    if not rerouted:
        print("FAIL spare_eco_picture: no rerouted net listed")
        return 2
    if set(components) != set(released):
        print("FAIL spare_eco_picture: the two layouts hold different cells")
        return 2

    # spares and rewired cells, from the connections of both layouts
    def pins_of(net_map):
        pins = {}
        for net, connections in net_map.items():
            for instance, pin in connections:
                pins.setdefault(instance, {})[pin] = net
        return pins

    before = pins_of(released_nets)
    after = pins_of(nets)
    used = set()
    free = set()
    rewired = set()
    for name in components:
        match = SPARE.match(name)
        if match and match.group(2) == "tie":
            continue
        changed = before.get(name, {}) != after.get(name, {})
        if match:
            (used if changed else free).add(name)
        elif changed:
            rewired.add(name)
    flops = {name for name in used if "flop" in SPARE.match(name).group(2)}
    if not used:
        print("FAIL spare_eco_picture: no spare changed its connections")
        return 2

    # wires of the rerouted nets
    segments = []
    for name in rerouted:
        key = ("NETS", name) if ("NETS", name) in wiring else ("NETS", name.replace("[", "\\[").replace("]", "\\]"))
        if key not in wiring:
            print(f"FAIL spare_eco_picture: rerouted net {name} is not in {arguments.eco_layout}")
            return 2
        for (layer, text), _ in wiring[key].items():
            match = SEGMENT.match(text)
            if match:
                segments.append(tuple(int(value) for value in match.groups()))

    # window over the used spares, the rewired cells and the wires
    window = None
    for name in sorted(used | rewired):
        box = cell_box(components[name], masters, units)
        window = box if window is None else window + box
    for x1, y1, x2, y2 in segments:
        window = window + db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    window = window.enlarged(round(arguments.margin * units))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    physical_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    layers = {key: layout.layer(10 + number, 0) for number, (key, _, _) in enumerate(GROUP_STYLE)}
    wire_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    for name, component in components.items():
        box = cell_box(component, masters, units)
        if not box.overlaps(window):
            continue
        box = box & window
        key = "flop" if name in flops else "used" if name in used else "free" if name in free else \
            "rewired" if name in rewired else None
        if masters[component[0]].kind == "BLOCK":
            top.shapes(macro_layer).insert(box)
        elif key is not None:
            top.shapes(layers[key]).insert(box)
        elif PHYSICAL_CELL.match(component[0]):
            top.shapes(physical_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)
    top.shapes(macro_layer).insert(window)
    for x1, y1, x2, y2 in segments:
        top.shapes(wire_layer).insert(db.Edge(x1, y1, x2, y2))

    # title, legend and scale bar
    generator = db.TextGenerator.default_generator()
    text_height = window.height() / units / 70.0
    text_units = round(text_height * units)
    panel_x = window.right + 3 * text_units
    cursor = window.top

    def write(text, x, y):
        region = text_region(generator, text, text_height, layout.dbu)
        top.shapes(text_layer).insert(region.moved(x - region.bbox().left, y - region.bbox().bottom))

    for line in ("Release 2.1 metal-only ECO on release 2.0",
                 f"Window x {window.left / units:.1f} to {window.right / units:.1f} um",
                 f"       y {window.bottom / units:.1f} to {window.top / units:.1f} um"):
        cursor -= round(2.0 * text_units)
        write(line, panel_x, cursor)
    cursor -= round(1.5 * text_units)
    counts = {"flop": len(flops), "used": len(used) - len(flops), "rewired": len(rewired),
              "free": sum(1 for name in free if cell_box(components[name], masters, units).overlaps(window))}
    entries = [(layers[key], f"{label} ({counts[key]})") for key, label, _ in reversed(GROUP_STYLE)]
    entries += [(wire_layer, f"Rerouted nets ({len(rerouted)})"), (cell_layer, "Released cells"),
                (physical_layer, "Fill, taps, decaps"), (macro_layer, "Macros, window")]
    swatch = round(1.6 * text_units)
    for layer, label in entries:
        cursor -= round(2.6 * text_units)
        if layer == wire_layer:
            top.shapes(layer).insert(db.Edge(panel_x, cursor, panel_x + swatch, cursor + swatch))
        else:
            top.shapes(layer).insert(db.Box(panel_x, cursor, panel_x + swatch, cursor + swatch))
        write(label, panel_x + round(2.4 * text_units), cursor + round(0.3 * text_units))
    length = max(step for step in (1, 2, 5, 10, 20, 50, 100) if step <= max(1, window.width() / units / 5))
    cursor -= round(4.0 * text_units)
    bar = round(length * units)
    tick = round(0.4 * text_units)
    top.shapes(text_layer).insert(db.Box(panel_x, cursor, panel_x + bar, cursor + tick))
    for x in (panel_x, panel_x + bar):
        top.shapes(text_layer).insert(db.Box(x - tick // 2, cursor, x + tick // 2, cursor + 3 * tick))
    write(f"{length} um", panel_x, cursor - round(2.0 * text_units))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(layer_index, colour, frame=None, solid=True, width=0):
        properties = lay.LayerProperties()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    add(physical_layer, PHYSICAL_COLOUR, frame=0xe4e4e4)
    add(cell_layer, CELL_COLOUR, frame=0xc0c0c0)
    for key, _, colour in GROUP_STYLE:
        add(layers[key], colour)
    add(wire_layer, WIRE_COLOUR, width=1)
    add(macro_layer, OUTLINE_COLOUR, solid=False, width=2)
    add(text_layer, OUTLINE_COLOUR)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")

    area = window.to_dtype(layout.dbu) + top.bbox_per_layer(text_layer).to_dtype(layout.dbu)
    area = area.enlarged(2 * text_height, 2 * text_height)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, arguments.oversampling, 0, area, False)

    print(f"spare_eco_picture: {arguments.picture}, {arguments.width} x {height} px, window "
          f"({window.left / units:.3f} {window.bottom / units:.3f}) to ({window.right / units:.3f} "
          f"{window.top / units:.3f}) um")
    print(f"spare_eco_picture: {len(used)} spares used ({len(flops)} flops), {len(free)} free, "
          f"{len(rewired)} released cells rewired, {len(rerouted)} rerouted nets in {len(segments)} wire segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
