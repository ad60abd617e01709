#!/usr/bin/env python3
# ==============================================================================
# reset_assertion.py
# Synchronous flip-flops reached by a reset_sync assertion
# ==============================================================================

import argparse
import fnmatch
import json
import os
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHECK = "reset-assertion"
RESET_MODULE = "reset_sync"
RESET_OUTPUT = "rst_n_out"

# Word-level flip-flops that mapping leaves in place: their data pins, and
# whether a pin resets or loads them asynchronously
FLOPS = {
    "$dff": (("D",), False),
    "$dffe": (("D", "EN"), False),
    "$sdff": (("D", "SRST"), False),
    "$sdffe": (("D", "SRST", "EN"), False),
    "$sdffce": (("D", "SRST", "EN"), False),
    "$adff": (("D",), True),
    "$adffe": (("D", "EN"), True),
    "$aldff": (("D",), True),
    "$aldffe": (("D", "EN"), True),
    "$dffsr": (("D",), True),
    "$dffsre": (("D", "EN"), True),
}
UNSUPPORTED = ("$ff", "$_FF_", "$_DFF", "$_SDFF", "$_ALDFF", "$_DFFSR", "$mem")

EXIT_FOUND = 1
EXIT_BROKEN = 2


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def yosys_netlist(arguments):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on the PATH")
    for path in arguments.files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")

    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "netlist.json")
    log = os.path.join(arguments.work, "yosys.log")
    script = os.path.join(arguments.work, "netlist.ys")
    if os.path.exists(netlist):
        os.remove(netlist)

    boxes = "".join(f" --blackboxed-module {name}" for name in arguments.blackbox)
    keep_flops = " ".join(f"t:{name}" for name in FLOPS)
    unmapped = " ".join(f"-dont_map {name}" for name in FLOPS)
    files = " ".join(os.path.abspath(path) for path in arguments.files)
    lines = [
        f"read_slang {files} --top {arguments.top} --keep-hierarchy{boxes}",
        f"hierarchy -check -top {arguments.top}",
        "proc",
        # Keep flip-flops without fanout, so every flop of the RTL is judged.
        f"setattr -set keep 1 {keep_flops}",
        "flatten",
        "opt_clean",
        # Map the logic to single-bit gates so that each bit's cone is exact.
        f"techmap {unmapped}",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    start = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish in {arguments.timeout} s (log {log})")
    seconds = time.time() - start
    if result.returncode != 0:
        errors = [line for line in read_text(log).splitlines() if "ERROR" in line or "error:" in line]
        detail = "; ".join(errors[:3]) or "no error line"
        raise CheckError(f"yosys exits {result.returncode}: {detail} (log {log})")

    try:
        with open(netlist) as handle:
            design = json.load(handle)
        module = design["modules"][arguments.top]
        cells = module["cells"]
        nets = module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{netlist} cannot be read as a yosys netlist of {arguments.top}: {error!r}")
    return cells, nets, seconds


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return ""


def net_bits(bits, where):
    if not isinstance(bits, list):
        raise CheckError(f"{where} has no bit list")
    for bit in bits:
        if not isinstance(bit, (int, str)):
            raise CheckError(f"{where} holds a bit that cannot be parsed: {bit!r}")
    return [bit for bit in bits if isinstance(bit, int)]


def net_names(nets):
    """Public names of each bit, shortest first."""
    names = defaultdict(list)
    for name, net in nets.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net.get("bits", [])):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                names[bit].append(label)
    for labels in names.values():
        labels.sort(key=lambda label: (label.count("."), len(label), label))
    return names


def flop_name(cell_name, cell, names):
    name = cell_name.replace("$flatten", "").replace("$driver$", "").replace("\\", "")
    if "$" not in name:
        return name
    first = next((bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)), None)
    if first in names:
        return names[first][0].split("[")[0]
    return name


# ------------------------------------------------------------------------------
# Reset sources
# ------------------------------------------------------------------------------

def reset_sources(cells, nets):
    """reset_sync instances by path, with the bits of their output."""
    outputs = {net["attributes"].get("hdlname"): net for net in nets.values()
               if isinstance(net.get("attributes"), dict)}
    sources = {}
    for cell in cells.values():
        if cell.get("type") != "$scopeinfo":
            continue
        attributes = cell.get("attributes", {})
        module = attributes.get("module", "")
        if module.split("$")[0] != RESET_MODULE:
            continue
        hdlname = attributes.get("hdlname")
        if not hdlname:
            raise CheckError(f"a {RESET_MODULE} scope has no hierarchical name")
        net = outputs.get(f"{hdlname} {RESET_OUTPUT}")
        path = hdlname.replace(" ", ".")
        if net is None:
            raise CheckError(f"{path} has no {RESET_OUTPUT} net in the netlist")
        bits = net_bits(net.get("bits"), f"{path}.{RESET_OUTPUT}")
        if len(bits) != 1:
            raise CheckError(f"{path}.{RESET_OUTPUT} is not one driven bit")
        sources[path] = bits[0]
    return sources


def in_scope(path, scope, block):
    matched = any(fnmatch.fnmatchcase(path, pattern) for pattern in scope)
    blocked = any(fnmatch.fnmatchcase(path, pattern) for pattern in block)
    return matched and not blocked


# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------

def classify(cells):
    """Fanout of every bit into gates, flip-flop pins and black-box pins."""
    gates = defaultdict(list)
    flop_pins = defaultdict(list)
    box_pins = defaultdict(list)
    flops = {}

    for name, cell in cells.items():
        kind = cell.get("type", "")
        directions = cell.get("port_directions")
        connections = cell.get("connections")
        if kind == "$scopeinfo":
            continue
        if not isinstance(connections, dict):
            raise CheckError(f"cell {name} ({kind}) has no connections")

        if kind in FLOPS:
            pins, asynchronous = FLOPS[kind]
            width = len(connections.get("Q", []))
            if width == 0 or len(connections.get("D", [])) != width:
                raise CheckError(f"flip-flop {name} ({kind}) has no matching D and Q")
            flops[name] = (cell, asynchronous, width)
            for pin in pins:
                bits = connections.get(pin, [])
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        # EN and SRST are one bit for the whole word
                        targets = [index] if pin == "D" else range(width)
                        for target in targets:
                            flop_pins[bit].append((name, target, pin))
            continue

        if kind.startswith(UNSUPPORTED):
            raise CheckError(f"cell {name} is a {kind}, which this check does not walk")
        if not isinstance(directions, dict):
            raise CheckError(f"cell {name} ({kind}) has no port directions")
        inputs = [bit for port, direction in directions.items() if direction != "output"
                  for bit in net_bits(connections.get(port, []), f"{name}.{port}")]
        outputs = [bit for port, direction in directions.items() if direction != "input"
                   for bit in net_bits(connections.get(port, []), f"{name}.{port}")]

        if kind.startswith("$_"):
            # single-bit gate, latches taken as transparent
            for bit in inputs:
                gates[bit].append(outputs)
        elif not kind.startswith("$"):
            for port, direction in directions.items():
                if direction != "output":
                    for bit in net_bits(connections.get(port, []), f"{name}.{port}"):
                        box_pins[bit].append(f"{name}.{port}")
        elif outputs:
            raise CheckError(f"cell {name} ({kind}) is left unmapped")

    return gates, flop_pins, box_pins, flops


def reach(source, gates, flop_pins, box_pins):
    """Flip-flop pins and black-box pins in the combinational fanout of one bit."""
    pins = {}
    boxes = set()
    seen = {source}
    frontier = [source]
    while frontier:
        bit = frontier.pop()
        direct = bit == source
        for flop, index, pin in flop_pins.get(bit, []):
            key = (flop, index, pin)
            pins[key] = pins.get(key, True) and direct
        boxes.update(box_pins.get(bit, []))
        for outputs in gates.get(bit, []):
            for out in outputs:
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)
    return pins, boxes


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def run(arguments):
    cells, nets, seconds = yosys_netlist(arguments)
    names = net_names(nets)

    sources = reset_sources(cells, nets)
    if not sources:
        raise CheckError(f"no {RESET_MODULE} instance in {arguments.top}")
    for pattern in arguments.scope + arguments.block_reset:
        if not any(fnmatch.fnmatchcase(path, pattern) for path in sources):
            raise CheckError(f"the pattern '{pattern}' matches no {RESET_MODULE} instance")
    checked = sorted(path for path in sources if in_scope(path, arguments.scope, arguments.block_reset))
    if not checked:
        raise CheckError(f"no {RESET_MODULE} instance is in scope")

    gates, flop_pins, box_pins, flops = classify(cells)
    if not flops:
        raise CheckError(f"no flip-flop in {arguments.top}")

    # reset_sync paths that reach each flop bit, and whether only as its D
    reached = defaultdict(lambda: defaultdict(dict))
    boxes = defaultdict(set)
    for path in sorted(sources):
        pins, box_inputs = reach(sources[path], gates, flop_pins, box_pins)
        for (flop, index, pin), direct in pins.items():
            reached[flop][index][(path, pin)] = direct
        for box_input in box_inputs:
            boxes[box_input].add(path)

    counted, copies, asynchronous, outside = [], [], [], defaultdict(lambda: [0, 0, []])
    for flop in sorted(reached, key=lambda flop: flop_name(flop, cells[flop], names)):
        cell, is_async, width = flops[flop]
        label = flop_name(flop, cell, names)
        clock_bits = net_bits(cell["connections"].get("CLK", []), f"{flop}.CLK")
        clock = names[clock_bits[0]][0] if clock_bits and clock_bits[0] in names else "-"

        hit, copied, paths, copy_paths, outside_bits = 0, 0, set(), set(), defaultdict(int)
        for index, entries in reached[flop].items():
            inside = {key: direct for key, direct in entries.items() if key[0] in checked}
            for path in {path for path, _ in entries if path not in checked}:
                outside_bits[path] += 1
            if not inside:
                continue
            if all(direct and pin == "D" for (_, pin), direct in inside.items()):
                copied += 1
                copy_paths.update(path for path, _ in inside)
            else:
                hit += 1
                paths.update(path for path, _ in inside)

        if is_async:
            if hit or copied:
                asynchronous.append([label, f"{hit + copied}/{width}", clock, ", ".join(sorted(paths | copy_paths))])
            continue
        if hit:
            counted.append(([label, f"{hit}/{width}", clock, ", ".join(sorted(paths))], hit, width))
        if copied:
            copies.append([label, f"{copied}/{width}", clock, ", ".join(sorted(copy_paths))])
        for path, count in outside_bits.items():
            outside[path][0] += 1
            outside[path][1] += count
            outside[path][2].append(label)

    flop_bits = sum(width for _, _, width in flops.values())
    async_flops = sum(1 for _, is_async, _ in flops.values() if is_async)
    print(f"{CHECK}: {arguments.top} read and mapped in {seconds:.1f} s, "
          f"{len(flops)} flip-flops ({flop_bits} bits), {async_flops} of them reset asynchronously")

    print(f"\n{RESET_MODULE} instances")
    print("\n".join(table([["instance", "output", "scope"]] + [
        [path, f"{path}.{RESET_OUTPUT}", "checked" if path in checked else "not checked"]
        for path in sorted(sources)])))

    heading = ["flip-flop", "bits", "clock", f"{RESET_MODULE} reaching it"]
    print("\nSynchronously reset flip-flops that take the asynchronous assertion")
    if counted:
        print("\n".join(table([heading] + [row for row, _, _ in counted])))
    else:
        print("  none")

    print(f"\nRegistered copies (D is the {RESET_OUTPUT} net itself), not counted")
    print("\n".join(table([heading] + copies)) if copies else "  none")

    print("\nAsynchronously reset flip-flops reached, not counted")
    print("\n".join(table([heading] + asynchronous)) if asynchronous else "  none")

    if boxes:
        print("\nBlack-box inputs reached, not counted")
        print("\n".join(table([["input", f"{RESET_MODULE} reaching it"]] + [
            [box_input, ", ".join(sorted(paths))] for box_input, paths in sorted(boxes.items())])))

    if outside:
        print("\nReached from instances out of scope, not counted")
        print("\n".join(table([["instance", "flip-flops", "bits", "first flip-flops"]] + [
            [path, str(count), str(bits), ", ".join(labels[:3]) + (", ..." if count > 3 else "")]
            for path, (count, bits, labels) in sorted(outside.items())])))

    bits = sum(hit for _, hit, _ in counted)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for row, hit, width in counted:
                handle.write(f"{row[0]}\t{hit}\t{width}\t{row[2]}\t{row[3].replace(', ', ',')}\n")
    print(f"\n{CHECK}: {plural(len(counted), 'flip-flop')}, {plural(bits, 'bit')}")
    if counted:
        print(f"FAIL {CHECK}: {plural(bits, 'bit')} of {plural(len(counted), 'synchronously reset flip-flop')} "
              f"{'takes' if bits == 1 else 'take'} the asynchronous assertion of {', '.join(checked)}")
        return EXIT_FOUND
    print(f"PASS {CHECK}: no synchronously reset flip-flop takes the asynchronous assertion of "
          f"{', '.join(checked)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="RTL files, read by read_slang")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the yosys script, log and netlist")
    parser.add_argument("--scope", action="append", default=[],
                        help="reset_sync instance paths that are checked (glob, default every one)")
    parser.add_argument("--block-reset", action="append", default=[],
                        help="reset_sync instance paths of a block reset, not checked (glob)")
    parser.add_argument("--blackbox", action="append", default=[], help="module read as a black box")
    parser.add_argument("--list", help="file for the counted flip-flops: name, bits, width, clock, reset_sync")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.scope = arguments.scope or ["*"]
    if arguments.list and os.path.exists(arguments.list):
        os.remove(arguments.list)

    try:
        status = run(arguments)
    except CheckError as error:
        print(f"FAIL {CHECK}: {error}")
        status = EXIT_BROKEN
    sys.exit(status)


if __name__ == "__main__":
    main()
