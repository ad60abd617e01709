#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py
# Picture of the cells and nets an ECO adds
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_attribution import PHYSICAL_CELL, REGISTER_CELL, InputError, kit_lef_files

# Legend entries of the highlighted groups: key, label, colour
GROUP_STYLE = (
    ("source", "Released registers read", 0xf08a00),
    ("rewired", "Rewired registers", 0x2a9d3a),
    ("new", "New cells", 0xd62728),
    ("flop", "New flops", 0x1f5fd0),
)
FLY_COLOUR = 0x7b1fa2
CELL_COLOUR = 0xd8d8d8
PHYSICAL_COLOUR = 0xf2f2f2
OUTLINE_COLOUR = 0x202020
BACKGROUND = "#ffffff"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ORIENTATIONS = ("N", "S", "FN", "FS")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.direction = {}
        self.pin_box = {}


def read_lef(paths):
    """{name: Master} with size, class, pin directions and pin boxes in microns."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == master.name:
                        master = pin = None
                    elif words[1] == pin:
                        pin = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.direction[pin] = words[1].upper()
                elif words[0] == "RECT" and pin is not None:
                    x1, y1, x2, y2 = (float(word) for word in words[-5:-1])
                    old = master.pin_box.get(pin, (x1, y1, x2, y2))
                    master.pin_box[pin] = (min(old[0], x1), min(old[1], y1), max(old[2], x2), max(old[3], y2))
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path, with_connections):
    """Units, die box, {component: (master, x, y, orientation)} and {net: [(instance, pin)]}."""
    if not os.path.isfile(path) or not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        raise InputError(f"{path} cannot be read")
    units = die = None
    components = {}
    nets = {}
    declared = {}
    section = net = None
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
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0].lower()
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1].lower() == section:
                section = net = None
                continue

            # components
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    raise InputError(f"{path}: cannot parse component '{line.strip()[:80]}'")
                name, master, _, x, y, orientation = match.groups()
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: {name} has orientation {orientation}")
                components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
                continue

            # net connections, up to the first option or the end of the net
            if words[0] == "-" and len(words) > 1:
                net = words[1].replace("\\", "")
                if net in nets:
                    raise InputError(f"{path}: net {net} is given twice")
                nets[net] = []
                if not with_connections:
                    net = None
                    continue
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is not None:
                text = line
            else:
                continue
            head = re.split(r"[+;]", text, maxsplit=1)
            if CONNECTION.sub("", head[0]).strip():
                raise InputError(f"{path}: cannot parse connections of {net} '{line.strip()[:80]}'")
            nets[net] += [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[0])]
            if len(head) > 1:
                net = None
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for section, found in (("components", components), ("nets", nets)):
        if section not in declared or len(found) != declared[section]:
            raise InputError(f"{path}: {len(found)} {section} read, {declared.get(section)} declared")
    return units, die, components, nets


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def cell_box(component, masters, units):
    master_name, x, y, _ = component
    master = masters[master_name]
    return db.Box(x, y, x + round(master.width * units), y + round(master.height * units))


def pin_point(instance, pin, components, masters, units):
    """Centre of a pin's shapes, placed and oriented as the instance is."""
    master_name, x, y, orientation = components[instance]
    master = masters[master_name]
    if pin not in master.pin_box:
        raise InputError(f"{master_name} of {instance} has no pin {pin} in the LEF")
    x1, y1, x2, y2 = master.pin_box[pin]
    pin_x, pin_y = (x1 + x2) / 2, (y1 + y2) / 2
    if orientation in ("S", "FN"):
        pin_x = master.width - pin_x
    if orientation in ("S", "FS"):
        pin_y = master.height - pin_y
    return db.Point(x + round(pin_x * units), y + round(pin_y * units))


def text_region(generator, text, height, dbu):
    """Text as polygons, with a cap height of about height in microns."""
    unit = generator.text("E", dbu, 1.0).bbox().height() * dbu
    return generator.text(text, dbu, height / unit)


def describe(names, components, masters, units):
    boxes = [cell_box(components[name], masters, units) for name in names]
    group = boxes[0]
    for box in boxes[1:]:
        group = group + box
    centre_x = sum(box.center().x for box in boxes) / len(boxes) / units
    centre_y = sum(box.center().y for box in boxes) / len(boxes) / units
    return (f"box ({group.left / units:.3f} {group.bottom / units:.3f}) to "
            f"({group.right / units:.3f} {group.top / units:.3f}) um, centre ({centre_x:.3f} {centre_y:.3f}) um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_layout", help="final DEF of the ECO")
    parser.add_argument("release_layout", help="final DEF of the release that the ECO changed")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--margin", type=float, default=4.0, help="um around the new and rewired cells")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversampling", type=int, default=2)
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lef_files(arguments.platform))
        units, die, components, nets = read_def(arguments.eco_layout, True)
        _, _, released, released_nets = read_def(arguments.release_layout, False)
    except (InputError, OSError) as error:
        print(f"FAIL eco_picture: {error}")
        return 2

    for path, placed in ((arguments.eco_layout, components), (arguments.release_layout, released)):
        for name, (master_name, _, _, _) in placed.items():
            master = masters.get(master_name)
            if master is None or master.width is None:
                print(f"FAIL eco_picture: master {master_name} of {name} in {path} is in no LEF")
                return 2

    # new cells and nets
    new = {name for name, (master, _, _, _) in components.items()
           if name not in released and not PHYSICAL_CELL.match(master)}
    if not new:
        print(f"FAIL eco_picture: no new cell in {arguments.eco_layout} against {arguments.release_layout}")
        return 2
    flops = {name for name in new if REGISTER_CELL.match(components[name][0])}
    new_nets = sorted(net for net in nets if net not in released_nets)
    if not new_nets:
        print(f"FAIL eco_picture: no new net in {arguments.eco_layout}")
        return 2

    def direction(instance, pin):
        if instance not in components:
            raise InputError(f"net pin ({instance} {pin}) names no component")
        return masters[components[instance][0]].direction.get(pin)

    # rewired and read registers
    rewired = set()
    sources = set()
    released_read = other_drivers = 0
    try:
        for net in new_nets:
            for instance, pin in nets[net]:
                if instance == "PIN":
                    raise InputError(f"new net {net} reaches block pin {pin}, which the picture cannot place")
                if instance not in new and direction(instance, pin) == "INPUT":
                    rewired.add(instance)
        for net, pins in nets.items():
            if net in released_nets and any(instance in new and direction(instance, pin) == "INPUT"
                                            for instance, pin in pins if instance != "PIN"):
                released_read += 1
                drivers = [instance for instance, pin in pins
                           if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
                if drivers and drivers[0] in released and REGISTER_CELL.match(components[drivers[0]][0]):
                    sources.add(drivers[0])
                else:
                    other_drivers += 1
    except InputError as error:
        print(f"FAIL eco_picture: {error}")
        return 2
    if not rewired:
        print("FAIL eco_picture: no released cell has an input on a new net")
        return 2
    rewired_registers = sum(1 for name in rewired if REGISTER_CELL.match(components[name][0]))

    # window
    window = None
    for name in sorted(new | rewired):
        box = cell_box(components[name], masters, units)
        window = box if window is None else window + box
    window = window.enlarged(round(arguments.margin * units))

    # one layer a style
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    physical_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    layers = {key: layout.layer(10 + number, 0) for number, (key, _, _) in enumerate(GROUP_STYLE)}
    fly_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    # cells
    outside = 0
    for name, component in components.items():
        box = cell_box(component, masters, units)
        master = masters[component[0]]
        if name in flops:
            key = "flop"
        elif name in new:
            key = "new"
        elif name in rewired:
            key = "rewired"
        elif name in sources:
            key = "source"
        else:
            key = None
        if not box.overlaps(window):
            outside += key == "source"
            continue
        box = box & window
        if master.kind == "BLOCK":
            top.shapes(macro_layer).insert(box)
        elif key is not None:
            top.shapes(layers[key]).insert(box)
        elif PHYSICAL_CELL.match(component[0]):
            top.shapes(physical_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)
    top.shapes(macro_layer).insert(window)

    # fly-lines from each driver
    fly_lines = 0
    try:
        for net in new_nets:
            pins = nets[net]
            drivers = [(instance, pin) for instance, pin in pins if direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                raise InputError(f"new net {net} has {len(drivers)} driver pins")
            start = pin_point(*drivers[0], components, masters, units)
            for instance, pin in pins:
                if (instance, pin) != drivers[0]:
                    top.shapes(fly_layer).insert(db.Edge(start, pin_point(instance, pin, components, masters, units)))
                    fly_lines += 1
    except InputError as error:
        print(f"FAIL eco_picture: {error}")
        return 2

    # title, legend and scale bar beside the window
    generator = db.TextGenerator.default_generator()
    text_height = window.height() / units / 70.0
    text_units = round(text_height * units)
    panel_x = window.right + 3 * text_units
    cursor = window.top

    def write(text, x, y):
        region = text_region(generator, text, text_height, layout.dbu)
        top.shapes(text_layer).insert(region.moved(x - region.bbox().left, y - region.bbox().bottom))

    title = ("Release 1.1 ECO against release 1.0",
             f"Window x {window.left / units:.1f} to {window.right / units:.1f} um",
             f"       y {window.bottom / units:.1f} to {window.top / units:.1f} um")
    for line in title:
        cursor -= round(2.0 * text_units)
        write(line, panel_x, cursor)
    cursor -= round(1.5 * text_units)

    counts = {"new": len(new) - len(flops), "flop": len(flops), "rewired": len(rewired), "source": len(sources)}
    entries = [(layers[key], f"{label} ({counts[key]})") for key, label, _ in reversed(GROUP_STYLE)]
    if outside:
        entries[-1] = (layers["source"], f"Released registers read ({len(sources)}, {outside} outside)")
    entries += [(fly_layer, f"New nets ({len(new_nets)})"), (cell_layer, "Released cells"),
                (physical_layer, "Fill, taps, decaps"), (macro_layer, "Macros, window")]
    swatch = round(1.6 * text_units)
    for layer, label in entries:
        cursor -= round(2.6 * text_units)
        if layer == fly_layer:
            top.shapes(layer).insert(db.Edge(panel_x, cursor, panel_x + swatch, cursor + swatch))
        else:
            top.shapes(layer).insert(db.Box(panel_x, cursor, panel_x + swatch, cursor + swatch))
        write(label, panel_x + round(2.4 * text_units), cursor + round(0.3 * text_units))

    # scale bar of a round length, about a fifth of the window
    length = max(step for step in (1, 2, 5, 10, 20, 50, 100) if step <= max(1, window.width() / units / 5))
    cursor -= round(4.0 * text_units)
    bar = round(length * units)
    tick = round(0.4 * text_units)
    top.shapes(text_layer).insert(db.Box(panel_x, cursor, panel_x + bar, cursor + tick))
    for x in (panel_x, panel_x + bar):
        top.shapes(text_layer).insert(db.Box(x - tick // 2, cursor, x + tick // 2, cursor + 3 * tick))
    write(f"{length} um", panel_x, cursor - round(2.0 * text_units))

    # view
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

    # Fly-lines go below the highlighted cells, so that the small new cells stay visible.
    add(physical_layer, PHYSICAL_COLOUR, frame=0xe4e4e4)
    add(cell_layer, CELL_COLOUR, frame=0xc0c0c0)
    add(fly_layer, FLY_COLOUR, width=1)
    for key, _, colour in GROUP_STYLE:
        add(layers[key], colour)
    add(macro_layer, OUTLINE_COLOUR, solid=False, width=2)
    add(text_layer, OUTLINE_COLOUR)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")

    # The legend's longest line sets the picture's right edge.
    area = window.to_dtype(layout.dbu) + top.bbox_per_layer(text_layer).to_dtype(layout.dbu)
    area = area.enlarged(2 * text_height, 2 * text_height)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, arguments.oversampling, 0, area, False)

    print(f"eco_picture: {arguments.picture}, {arguments.width} x {height} px, window ({window.left / units:.3f} "
          f"{window.bottom / units:.3f}) to ({window.right / units:.3f} {window.top / units:.3f}) um")
    for label, names in (("new cells", new - flops), ("new flops", flops), ("rewired", rewired),
                         ("registers read", sources)):
        print(f"eco_picture: {label} {len(names)}, {describe(sorted(names), components, masters, units)}")
    print(f"eco_picture: {len(new_nets)} new nets drawn as {fly_lines} fly-lines, {rewired_registers} of "
          f"{len(rewired)} rewired cells are registers, {released_read} released nets read by new cells, "
          f"{other_drivers} of them driven by logic, clock buffers or block pins")
    print(f"eco_picture: {outside} of the registers read lie outside the window")
    buses = {}
    for name in sources:
        bus = re.sub(r"\[\d+\]\$\w+$", "", name)
        buses[bus] = buses.get(bus, 0) + 1
    for bus, count in sorted(buses.items()):
        print(f"eco_picture: read {bus} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
