#!/usr/bin/env python3
# ==============================================================================
# def_wiring.py
# Wires and vias of two DEFs compared by layer
# ==============================================================================

"""Which routing and cut layers a change touched, with shape counts."""

import argparse
import collections
import os
import re
import sys

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
               "M8", "V8", "M9", "V9", "Pad"]
TECH_VIA = re.compile(r"^VIA(\d)(\d)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class InputError(Exception):
    pass


def read_wiring(path):
    """Via cut layers, {net: Counter of shapes} and {instance: placement} of a DEF."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} cannot be read")
    vias = {}
    nets = {}
    components = {}
    section = None
    statement = []
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}: {section} ends inside a statement")
                found = {"VIAS": vias, "NETS": None, "SPECIALNETS": None, "COMPONENTS": components}[section]
                if found is not None and len(found) != declared[section]:
                    raise InputError(f"{path}: {len(found)} {section} read, {declared[section]} declared")
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = text.split()[1]
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", text) or re.search(r"\+ RECT (V\d)", text)
                if not match:
                    raise InputError(f"{path}: via {name} names no cut layer")
                vias[name] = match.group(1)
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not match:
                    raise InputError(f"{path}: cannot parse component '{text[:80]}'")
                components[match.group(1)] = match.group(2, 4, 5, 6)
            else:
                name = text.split()[1]
                key = (section, name)
                if key in nets:
                    raise InputError(f"{path}: net {name} is given twice")
                nets[key] = shapes_of(text, vias, path, name)
    for section in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
    count = {"NETS": 0, "SPECIALNETS": 0}
    for kind, _ in nets:
        count[kind] += 1
    for kind in count:
        if count[kind] != declared[kind]:
            raise InputError(f"{path}: {count[kind]} {kind} read, {declared[kind]} declared")
    return nets, components


def via_layer(name, vias, path):
    if name in vias:
        return vias[name]
    match = TECH_VIA.match(name)
    if match:
        return "V" + match.group(1)
    raise InputError(f"{path}: via {name} has no known cut layer")


def shapes_of(text, vias, path, net):
    """Each wire segment, via and patch of a net as (layer, description)."""
    shapes = collections.Counter()
    text = re.sub(r"\+\s*SHAPE\s+\S+", " ", text)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", text)[1:]:
        part = re.split(r"\s\+\s|;", part)[0].strip()
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = part[len(layer):].strip()
        rest = re.sub(r"^\d+\s+", "", rest)
        rest = re.sub(r"\b(?:STYLE \d+|TAPER|TAPERRULE \S+|MASK \d+)\b", "", rest).strip()
        previous = None
        remaining = rest
        while remaining:
            match = POINT.match(remaining)
            if match:
                x, y, extension = match.groups()
                if previous is None and (x == "*" or y == "*"):
                    raise InputError(f"{path}: net {net} starts with '*'")
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None:
                    shapes[(layer, "segment %s %s" % (previous, point))] += 1
                previous = point
                remaining = remaining[match.end():].strip()
                continue
            match = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", remaining)
            if match and previous is not None:
                shapes[(layer, "patch %s %s" % (previous, match.groups()))] += 1
                remaining = remaining[match.end():].strip()
                continue
            match = re.match(r"(\S+)(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?", remaining)
            if match and previous is not None and not match.group(1).startswith("("):
                name = match.group(1)
                shapes[(via_layer(name, vias, path), "via %s %s" % (name, previous))] += 1
                remaining = remaining[match.end():].strip()
                continue
            raise InputError(f"{path}: cannot parse wiring of {net} '{part[:80]}'")
        if previous is None:
            raise InputError(f"{path}: wiring of {net} has no point '{part[:80]}'")
    return shapes


def compare(before, after):
    removed = collections.Counter()
    added = collections.Counter()
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        if old == new:
            continue
        changed.append(key)
        for (layer, _), count in (old - new).items():
            removed[layer] += count
        for (layer, _), count in (new - old).items():
            added[layer] += count
    return changed, removed, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--nets", help="file for the names of the nets whose wiring changed")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()
    try:
        before, before_cells = read_wiring(arguments.before)
        after, after_cells = read_wiring(arguments.after)
    except InputError as error:
        print(f"FAIL def_wiring: {error}")
        return 2

    moved = sum(1 for name in set(before_cells) | set(after_cells) if before_cells.get(name) != after_cells.get(name))
    changed, removed, added = compare(before, after)
    layers = set()
    for shapes in list(before.values()) + list(after.values()):
        layers.update(layer for layer, _ in shapes)
    unknown = sorted(layers - set(LAYER_ORDER))
    if unknown:
        print(f"FAIL def_wiring: unknown layers {' '.join(unknown)}")
        return 2
    print(f"def_wiring: {len(changed)} nets with new wiring ({sum(1 for kind, _ in changed if kind == 'SPECIALNETS')} "
          f"supply), {moved} instances added, removed, moved or retyped")
    print(f"def_wiring: {'layer':6s} {'removed':>8s} {'added':>8s}")
    for layer in LAYER_ORDER:
        if layer in layers:
            print(f"def_wiring: {layer:6s} {removed[layer]:8d} {added[layer]:8d}")
    touched = [layer for layer in LAYER_ORDER if removed[layer] or added[layer]]
    untouched = [layer for layer in LAYER_ORDER if layer in layers and layer not in touched]
    print(f"def_wiring: changed layers: {' '.join(touched) or 'none'}")
    print(f"def_wiring: unchanged layers: {' '.join(untouched) or 'none'}")

    # A via's landings are shapes on the metals above and below its cut.
    reached = set(layer for layer in touched if layer.startswith("M"))
    for layer in touched:
        if layer.startswith("V") and layer[1:].isdigit():
            reached.update({f"M{layer[1:]}", f"M{int(layer[1:]) + 1}"})
    reached = [layer for layer in LAYER_ORDER if layer in reached]
    print(f"def_wiring: metals reached by changed wires or via landings: {' '.join(reached) or 'none'}")
    touched = [layer for layer in LAYER_ORDER if layer in set(touched) | set(reached)]
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for kind, name in changed:
                handle.write(f"{name}\n")
    status = 0
    for layer in arguments.held:
        if layer in touched:
            print(f"FAIL def_wiring: held layer {layer} changed")
            status = 1
    if moved:
        print("FAIL def_wiring: instances differ")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
