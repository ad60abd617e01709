#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Pin order along each edge from a DEF
# ==============================================================================

import argparse
import re
import sys

CHECK = "pin-order"
TOKEN = re.compile(r"[();]|[^\s();]+")
EDGES = ("south", "north", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("FIXED", "PLACED", "COVER")


class DefError(Exception):
    pass


# Orientation transforms of a point relative to the pin origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


# ------------------------------------------------------------------------------
# Reading the DEF
# ------------------------------------------------------------------------------

def read_sections(path):
    header = []
    sections = {"PINS": None, "SPECIALNETS": None}
    current = None
    body = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if current:
                    if words[:2] == ["END", current]:
                        sections[current] = body
                        current = None
                        body = []
                    else:
                        body.append((number, line))
                    continue
                if words and words[0] in sections:
                    if sections[words[0]] is not None:
                        raise DefError(f"line {number}: a second {words[0]} section")
                    current = words[0]
                    body = [(number, line)]
                elif words and words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    header.append((number, line))
    except OSError as error:
        raise DefError(f"{path} cannot be read ({error.strerror})")
    if current:
        raise DefError(f"the {current} section has no END {current}")
    for name, body in sections.items():
        if body is None:
            raise DefError(f"no {name} section")
    return header, sections


def statements(lines):
    tokens = []
    start = None
    for number, line in lines:
        for token in TOKEN.findall(line):
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(token)
    if tokens:
        raise DefError(f"line {start}: statement without ';'")


def read_header(lines):
    units = None
    die = None
    design = None
    for number, tokens in statements(lines):
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) == 4:
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            points = read_points(number, tokens[1:])
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
                raise DefError(f"line {number}: DIEAREA is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
        elif tokens[0] == "DESIGN" and len(tokens) == 2:
            design = tokens[1]
        else:
            raise DefError(f"line {number}: cannot parse '{' '.join(tokens)}'")
    if units is None or die is None or design is None:
        raise DefError("UNITS DISTANCE MICRONS, DIEAREA or DESIGN is missing")
    return design, units, die


def read_points(number, tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"line {number}: cannot parse a point in '{' '.join(tokens)}'")
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise DefError(f"line {number}: a point is not in integer units")
        index += 4
    return points


def read_pin(number, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"line {number}: a pin does not start with '- NAME'")
    pin = {"name": tokens[1], "line": number, "net": None, "special": False,
           "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"line {number}: pin {pin['name']}: cannot parse at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens):
                raise DefError(f"line {number}: pin {pin['name']}: {keyword} has no value")
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None, "orient": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            layer = tokens[index] if index < len(tokens) else None
            corners = read_points(number, tokens[index + 1:index + 9])
            if layer is None or len(corners) != 2:
                raise DefError(f"line {number}: pin {pin['name']}: cannot parse its LAYER shape")
            port["shapes"].append((layer, corners))
            index += 9
        elif keyword in PLACEMENTS:
            if port is None:
                raise DefError(f"line {number}: pin {pin['name']}: placed before any shape")
            origin = read_points(number, tokens[index:index + 4])
            orient = tokens[index + 4] if index + 4 < len(tokens) else None
            if orient not in ORIENT:
                raise DefError(f"line {number}: pin {pin['name']}: orientation '{orient}' is unknown")
            port["origin"] = origin[0]
            port["orient"] = orient
            index += 5
        else:
            raise DefError(f"line {number}: pin {pin['name']}: keyword '{keyword}' is not read")
    if pin["net"] is None:
        raise DefError(f"line {number}: pin {pin['name']} has no NET")
    if not pin["ports"]:
        raise DefError(f"line {number}: pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"line {number}: pin {pin['name']} has a PORT without a shape")
        if port["origin"] is None:
            raise DefError(f"line {number}: pin {pin['name']} is not placed")
    return pin


def read_pins(lines):
    declared = None
    pins = []
    for number, tokens in statements(lines):
        if tokens[0] == "PINS":
            if len(tokens) != 2 or not tokens[1].isdigit():
                raise DefError(f"line {number}: cannot parse the PINS count")
            declared = int(tokens[1])
        else:
            pins.append(read_pin(number, tokens))
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")
    return pins


def read_special_nets(lines):
    nets = {}
    for number, tokens in statements(lines):
        if tokens[0] == "SPECIALNETS":
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"line {number}: a special net does not start with '- NAME'")
        use = None
        for index in range(len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "USE":
                use = tokens[index + 2]
        nets[tokens[1]] = use
    return nets


# ------------------------------------------------------------------------------
# Placing the pins
# ------------------------------------------------------------------------------

def shape_box(port, corners):
    transform = ORIENT[port["orient"]]
    ox, oy = port["origin"]
    points = [transform(x, y) for x, y in corners]
    xs = [ox + x for x, _ in points]
    ys = [oy + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(pin, box, die):
    touched = []
    if box[1] == die[1]:
        touched.append("south")
    if box[3] == die[3]:
        touched.append("north")
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if len(touched) != 1:
        where = " and ".join(touched) if touched else "no die edge"
        raise DefError(f"line {pin['line']}: pin {pin['name']} touches {where}")
    return touched[0]


def inside(box, die):
    return box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]


def place(pins, special_nets, die):
    rows = []
    supply_nets = set()
    for pin in pins:
        supply = pin["use"] in SUPPLY_USES
        if supply:
            if special_nets.get(pin["net"]) != pin["use"]:
                raise DefError(f"line {pin['line']}: supply pin {pin['name']} has no special net "
                               f"{pin['net']} with USE {pin['use']}")
            supply_nets.add(pin["net"])
        elif pin["direction"] is None:
            raise DefError(f"line {pin['line']}: pin {pin['name']} has no DIRECTION")
        for port in pin["ports"]:
            for layer, corners in port["shapes"]:
                box = shape_box(port, corners)
                if not inside(box, die):
                    raise DefError(f"line {pin['line']}: pin {pin['name']} lies outside the die")
                edge = "supply" if supply else edge_of(pin, box, die)
                rows.append({"edge": edge, "name": pin["name"], "direction": (pin["direction"] or "inout").lower(),
                             "layer": layer, "x": box[0] + box[2], "y": box[1] + box[3]})
    for net, use in special_nets.items():
        if use in SUPPLY_USES and net not in supply_nets:
            raise DefError(f"special net {net} (USE {use}) has no pin")
    return rows


def ordered(rows):
    # South, north and the supply straps run west to east, west and east south to north.
    def key(row):
        along = (row["y"], row["x"]) if row["edge"] in ("west", "east") else (row["x"], row["y"])
        return along + (row["name"],)

    result = []
    for edge in EDGES + ("supply",):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=key)
        for position, row in enumerate(on_edge, 1):
            result.append(dict(row, order=position))

    seen = {}
    for row in result:
        place_key = (row["layer"], row["x"], row["y"])
        if place_key in seen:
            raise DefError(f"pins {seen[place_key]} and {row['name']} share a position on {row['layer']}")
        seen[place_key] = row["name"]
    return result


# ------------------------------------------------------------------------------
# Writing the table
# ------------------------------------------------------------------------------

def micrometres(doubled, units):
    # Centres are kept doubled in DEF units, so that they stay exact. A centre
    # that falls between two units gets one more decimal.
    decimals = len(str(units)) - 1 if str(units).strip("0") == "1" else 4
    if doubled % 2:
        decimals += 1
    return f"{doubled / (2 * units):.{decimals}f}"


def write_table(path, design, units, die, rows):
    header = ["edge", "order", "port", "direction", "layer", "x_um", "y_um"]
    body = [[row["edge"], str(row["order"]), row["name"], row["direction"], row["layer"],
             micrometres(row["x"], units), micrometres(row["y"], units)] for row in rows]
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}"
                       for edge in EDGES + ("supply",) if any(row["edge"] == edge for row in rows))
    die_text = " ".join(micrometres(2 * value, units) for value in die)
    lines = [
        "# " + "=" * 78,
        f"# {design}_pins.txt",
        f"# Pin order of {design} along each edge",
        "# " + "=" * 78,
        "# Generated by scripts/pin_order.py from the final DEF; do not edit.",
        f"# Die {die_text} um. Positions are shape centres from the die origin.",
        "# South, north and supply run west to east, west and east south to north.",
        "# Supply rows are the M7 supply straps over the block, one a shape.",
        f"# Shapes: {counts}.",
        "",
    ]
    for line in [header] + body:
        cells = [line[i].rjust(widths[i]) if i in (1, 5, 6) else line[i].ljust(widths[i]) for i in range(len(line))]
        lines.append("  ".join(cells).rstrip())
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin order along each edge from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        header, sections = read_sections(args.def_file)
        design, units, die = read_header(header)
        pins = read_pins(sections["PINS"])
        special_nets = read_special_nets(sections["SPECIALNETS"])
        rows = ordered(place(pins, special_nets, die))
    except DefError as error:
        print(f"FAIL {CHECK}: {args.def_file}: {error}")
        return 2

    write_table(args.output, design, units, die, rows)
    signals = sum(1 for row in rows if row["edge"] != "supply")
    print(f"PASS {CHECK}: {signals} signal pins and {len(rows) - signals} supply shapes of {design} "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
