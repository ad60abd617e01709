# ==============================================================================
# metriclib.py
# Netlist, DEF and Liberty readers of the metric scripts
# ==============================================================================

import gzip
import os
import re
import sys


class InputError(Exception):
    pass


def fail_input(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(2)


def open_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} cannot be read")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).rjust(width) if i else str(value).ljust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells))


# ------------------------------------------------------------------------------
# Cell names
# ------------------------------------------------------------------------------

MACRO_CELLS = ("fakeregfile_64x64", "fakeram_256x64")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def flavour(cell):
    """Threshold flavour of a kit cell: R, L or SL; None for anything else."""
    match = KIT_CELL.match(cell)
    return match.group(2) if match else None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_components(path):
    """(instance, master) of every component of a DEF."""
    with open_text(path) as handle:
        text = handle.read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise InputError(f"{path}: no COMPONENTS section")
    closing = text.find("\nEND COMPONENTS", header.end())
    if closing < 0:
        raise InputError(f"{path}: COMPONENTS section does not end")
    components = []
    for statement in text[header.end():closing].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        components.append((words[1], words[2]))
    declared = int(header.group(1))
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif constant:
            yield "'" + constant
        elif number:
            yield number
        elif symbol:
            yield symbol


class Netlist:
    """A flat gate-level module: ports, instances and their pin nets."""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top=None):
    with open_text(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0
    modules = {}

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise InputError(f"{path}: expected '{value}', found '{stream[position]}'")
        position += 1

    def net_expression():
        nonlocal position
        word = stream[position]
        position += 1
        if word.startswith("'"):
            return word
        if position < len(stream) and stream[position] == "[":
            index = stream[position + 1]
            if stream[position + 2] != "]" or not index.isdigit():
                raise InputError(f"{path}: cannot parse a select of {word}")
            position += 3
            return f"{word}[{index}]"
        return word

    while position < len(stream):
        if stream[position] != "module":
            raise InputError(f"{path}: cannot parse '{stream[position]}' outside a module")
        netlist = Netlist()
        netlist.name = stream[position + 1]
        position += 2
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position] == "[":
                    msb, lsb = int(stream[position + 1]), int(stream[position + 3])
                    width = (msb, lsb)
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                if word != "wire":
                    for name in names:
                        if width:
                            low, high = sorted(width)
                            for bit in range(low, high + 1):
                                netlist.ports[f"{name}[{bit}]"] = word
                        else:
                            netlist.ports[name] = word
            elif word == "assign":
                position += 1
                left = net_expression()
                expect("=")
                right = net_expression()
                expect(";")
                netlist.assigns.append((left, right))
            else:
                cell, instance = word, stream[position + 1]
                position += 2
                expect("(")
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = stream[position]
                    position += 1
                    expect("(")
                    if stream[position] == ")":
                        pins[pin] = None
                    elif stream[position] == "{":
                        position += 1
                        bits = []
                        while stream[position] != "}":
                            if stream[position] == ",":
                                position += 1
                            else:
                                bits.append(net_expression())
                        position += 1
                        pins[pin] = tuple(bits)
                    else:
                        pins[pin] = net_expression()
                    expect(")")
                position += 1
                expect(";")
                netlist.instances[instance] = (cell, pins)
        position += 1
        modules[netlist.name] = netlist
    if not modules:
        raise InputError(f"{path}: no module")
    if top is None:
        if len(modules) != 1:
            raise InputError(f"{path}: {len(modules)} modules, name the top")
        return next(iter(modules.values()))
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    return modules[top]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_directions(paths):
    """{cell: {pin: direction}} from Liberty files."""
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    cells.setdefault(cell, {})
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
                    pin = None
    if not cells:
        raise InputError("no cell in the Liberty files")
    return cells
