#!/usr/bin/env python3
# ==============================================================================
# spares_list.py
# Hand-off list of the spare cells of a DEF
# ==============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "metrics"))

from metriclib import InputError, open_text, read_netlist  # noqa: E402
from unit_attribution import PHYSICAL_CELL, kit_lef_files, read_lef  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z_]+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
ORIENTATIONS = ("N", "S", "FN", "FS")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_components(path):
    """Database units and {name: (master, status, x, y, orientation)}."""
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise InputError(f"{path}: no COMPONENTS section")
    closing = text.find("\nEND COMPONENTS", header.end())
    if closing < 0:
        raise InputError(f"{path}: COMPONENTS section does not end")

    components = {}
    for statement in text[header.end():closing].split(";"):
        words = statement.split()
        if not words:
            continue
        line = " ".join(words)
        if words[0] != "-" or len(words) < 3 or words[2].startswith(("+", "(")):
            raise InputError(f"{path}: cannot parse component '{line[:80]}'")
        name, master = words[1].replace("\\", ""), words[2]
        if name in components:
            raise InputError(f"{path}: component {name} is given twice")
        placement = PLACEMENT.search(line)
        if placement:
            status, x, y, orientation = placement.groups()
            components[name] = (master, status, int(x), int(y), orientation)
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", line):
            raise InputError(f"{path}: cannot parse the placement of component '{line[:80]}'")
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    declared = int(header.group(1))
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return int(units.group(1)), components


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def netlist_states(path, spares, masters):
    """Free or used for every spare, from its connections in the netlist."""
    netlist = read_netlist(path)
    named = {name for name in netlist.instances if SPARE_NAME.match(name)}
    missing = sorted(set(spares) - named)
    extra = sorted(named - set(spares))
    if missing or extra:
        raise InputError(f"{path}: {len(missing)} spares of the DEF missing (first {missing[:3]}), "
                         f"{len(extra)} spares not in the DEF (first {extra[:3]})")

    ties = {}
    for name, (group, kind, master) in spares.items():
        cell, pins = netlist.instances[name]
        if cell != master:
            raise InputError(f"{path}: {name} is {cell} in the netlist and {master} in the DEF")
        if kind == "tie":
            outputs = [net for pin, net in pins.items() if masters[cell].pins.get(pin) == "OUTPUT"]
            if len(outputs) != 1 or outputs[0] is None:
                raise InputError(f"{path}: the tie {name} drives no net")
            ties[group] = outputs[0]

    states = {}
    for name, (group, kind, master) in spares.items():
        cell, pins = netlist.instances[name]
        directions = masters[cell].pins
        unknown = sorted(pin for pin in pins if pin not in directions)
        if unknown:
            raise InputError(f"{path}: {name} has pins {unknown} that {cell} lacks")
        if kind == "tie":
            states[name] = "free"
            continue
        tied = all(pins.get(pin) == ties.get(group)
                   for pin, direction in directions.items() if direction == "INPUT")
        open_outputs = all(pins.get(pin) is None
                           for pin, direction in directions.items() if direction == "OUTPUT")
        states[name] = "free" if tied and open_outputs else "used"
    return states


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_table(handle, header, rows, numeric):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).rjust(width) if index in numeric else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        handle.write("  ".join(cells).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--netlist", help="netlist of the same layout, to mark each spare free or used")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--csv", action="store_true", help="write CSV in place of an aligned table")
    parser.add_argument("-o", "--output", help="list file; standard output without it")
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lef_files(arguments.platform))
        dbu, components = read_components(arguments.def_file)

        spares = {}
        for name, (master, status, x, y, orientation) in components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                raise InputError(f"{arguments.def_file}: {name} does not read as spare_<group>_<kind>")
            if status not in ("PLACED", "FIXED"):
                raise InputError(f"{arguments.def_file}: {name} is {status.lower()}")
            if orientation not in ORIENTATIONS:
                raise InputError(f"{arguments.def_file}: {name} has orientation {orientation}")
            if master not in masters:
                raise InputError(f"{arguments.def_file}: {name} is {master}, which the LEF files lack")
            spares[name] = (int(match.group(1)), match.group(2), master)
        if not spares:
            raise InputError(f"{arguments.def_file}: no spare cell (no component named spare_*)")

        # every group holds the same kinds
        kinds = defaultdict(set)
        for group, kind, _ in spares.values():
            kinds[group].add(kind)
        every_kind = set().union(*kinds.values())
        short = {group: sorted(every_kind - present) for group, present in kinds.items() if present != every_kind}
        if short:
            first = min(short)
            raise InputError(f"{arguments.def_file}: {len(short)} groups lack kinds, "
                             f"spare_{first} lacks {', '.join(short[first])}")

        states = netlist_states(arguments.netlist, spares, masters) if arguments.netlist else None
    except (InputError, OSError) as error:
        print(f"FAIL spares_list: {error}")
        return 2

    # list
    header = ["name", "cell", "x_um", "y_um", "orientation", "group"] + (["state"] if states else [])
    rows = []
    for name in sorted(spares, key=lambda name: (spares[name][0], components[name][2], components[name][3])):
        group, _, master = spares[name]
        _, _, x, y, orientation = components[name]
        row = [name, master, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation, group]
        rows.append(row + ([states[name]] if states else []))
    if arguments.output:
        handle = open(arguments.output, "w", newline="")
    else:
        handle = sys.stdout
    if arguments.csv:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    else:
        write_table(handle, header, rows, numeric={2, 3, 5})
    if arguments.output:
        handle.close()

    # summary
    cell_area = sum(masters[master].width * masters[master].height
                    for name, (master, *_) in components.items()
                    if name not in spares and master in masters and masters[master].kind != "BLOCK"
                    and not PHYSICAL_CELL.match(master))
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    spare_area = sum(masters[master].width * masters[master].height for _, _, master in spares.values())
    print(f"spares_list: {len(spares)} spare cells in {len(kinds)} groups, {spare_area:.2f} um^2")
    for master, count in sorted(Counter(master for _, _, master in spares.values()).items()):
        print(f"spares_list:   {master:<24} {count:5d}")
    if cell_area == 0:
        print("spares_list: share of standard-cell area not given, the DEF holds no other standard cell")
    elif unknown:
        print(f"spares_list: share of standard-cell area not given, {len(unknown)} masters outside the LEF files "
              f"(first {unknown[0]})")
    else:
        print(f"spares_list: {100 * spare_area / cell_area:.2f}% of the {cell_area:.1f} um^2 of the other standard cells"
              " (fill, taps and decaps left out)")
    if states:
        used = sum(1 for state in states.values() if state == "used")
        print(f"spares_list: {len(states) - used} free, {used} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
