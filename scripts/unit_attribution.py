# ==============================================================================
# unit_attribution.py
# Top-level unit of every cell of a flat netlist
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "metrics"))

from metriclib import InputError, open_text, read_netlist  # noqa: E402

# Top-level instances in data-flow order, which also breaks ties
UNITS = (
    "u_ca_capture_a", "u_ca_capture_b",
    "u_ca_decoder_a", "u_ca_decoder_b",
    "u_rank_state",
    "u_bank_tracker_a", "u_bank_tracker_b",
    "u_mr_image_a", "u_mr_image_b",
    "u_idle_predictor",
    "u_engine_port",
    "u_clock_reset",
    "top",
)
UNIT_ORDER = {unit: index for index, unit in enumerate(UNITS)}

# Clock-tree and scan cells of the layout flow, drawn apart from the units
SUPPORT_NAME = re.compile(r"^(clkbuf_|clkload|scan_|port_buffer_scan|macro_clock_)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)_")

# Per-bank state of a bank tracker
PER_BANK_FLOPS = ("bank_open", "act_age", "epoch_age", "close_time", "close_age", "close_valid")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}


def read_lef(paths):
    """{name: Master} with size, class and pin directions."""
    masters = {}
    for path in paths:
        master = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = pin = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1].upper()
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

def name_unit(name):
    """Unit that an instance name states, or None for a name the tools made."""
    head = name.split(".", 1)[0]
    if head in UNIT_ORDER and "." in name:
        return head
    if "$_" in name:
        return "top"
    return None


class Attribution:
    """Unit of every instance, and for attributed cells the anchor that set it."""

    def __init__(self):
        self.cell = {}
        self.unit = {}
        self.anchor = {}
        self.kind = {}
        self.graph = None


def attribute(netlist_path, masters):
    try:
        netlist = read_netlist(netlist_path)
    except IndexError:
        raise InputError(f"{netlist_path}: the netlist ends inside a statement") from None

    # nets joined by assign statements
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if not right.startswith("'") and root(left) != root(right):
            alias[root(left)] = root(right)

    names = list(netlist.instances)
    index = {name: number for number, name in enumerate(names)}
    inputs = [[] for _ in names]
    outputs = [[] for _ in names]
    driver = {}
    readers = {}

    for number, name in enumerate(names):
        cell, pins = netlist.instances[name]
        master = masters.get(cell)
        if master is None:
            raise InputError(f"{netlist_path}: cell {cell} of {name} is in no LEF")
        for pin, nets in pins.items():
            if nets is None:
                continue
            direction = master.pins.get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise InputError(f"{netlist_path}: pin {pin} of {cell} is in no LEF")
            for net in nets if isinstance(nets, tuple) else (nets,):
                if net.startswith("'"):
                    continue
                net = root(net)
                if direction == "OUTPUT":
                    if net in driver:
                        raise InputError(f"{netlist_path}: net {net} has two drivers")
                    driver[net] = number
                    outputs[number].append(net)
                else:
                    readers.setdefault(net, []).append(number)
                    inputs[number].append(net)

    result = Attribution()
    label = [None] * len(names)
    for number, name in enumerate(names):
        cell = netlist.instances[name][0]
        result.cell[name] = cell
        unit = name_unit(name)
        if MACRO_CELL.match(cell):
            result.kind[name] = "macro"
        elif REGISTER_CELL.match(cell) and unit:
            result.kind[name] = "register"
        elif SUPPORT_NAME.match(name):
            result.kind[name] = "support"
        elif unit:
            result.kind[name] = "named"
        else:
            result.kind[name] = "logic"
        if unit and result.kind[name] != "support":
            label[number] = (UNIT_ORDER[unit], name)

    anchored = [key is not None for key in label]

    def better(old, new):
        return old is None or new < old

    # nearest anchor in the fan-out, level by level
    frontier = {number: label[number] for number in range(len(names)) if label[number]}
    while frontier:
        reached = {}
        for number, key in frontier.items():
            for net in inputs[number]:
                source = driver.get(net)
                if source is None or label[source] is not None:
                    continue
                if better(reached.get(source), key):
                    reached[source] = key
        for number, key in reached.items():
            label[number] = key
        frontier = reached

    # cells that reach only ports, by the nearest driver
    frontier = {number: label[number] for number in range(len(names)) if label[number]}
    while frontier:
        reached = {}
        for number, key in frontier.items():
            for net in outputs[number]:
                for sink in readers.get(net, ()):
                    if label[sink] is None and better(reached.get(sink), key):
                        reached[sink] = key
        for number, key in reached.items():
            label[number] = key
        frontier = reached

    result.graph = (names, outputs, readers, anchored)
    for number, name in enumerate(names):
        if label[number] is None:
            result.unit[name] = "top"
            result.anchor[name] = None
        else:
            result.unit[name] = UNITS[label[number][0]]
            result.anchor[name] = label[number][1]
    return result


def register_group(name):
    """Register name without unit, bit index and cell suffix."""
    base = name.split("$", 1)[0]
    base = base.split(".", 1)[1] if name_unit(name) not in (None, "top") else base
    return re.sub(r"\[\d+\]$", "", base)


def kit_lef_files(platform):
    folder = os.path.join(platform, "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    files += [os.path.join(folder, f"{macro}.lef") for macro in ("fakeregfile_64x64", "fakeram_256x64")]
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"{path} cannot be read")
    return files


def cone_units(result):
    """Number of units whose anchors each attributed cell's fan-out cone reaches."""
    names, outputs, readers, anchored = result.graph
    sinks = [sorted({sink for net in outputs[number] for sink in readers.get(net, ())})
             for number in range(len(names))]
    pending = [sum(1 for sink in sinks[number] if not anchored[sink]) for number in range(len(names))]
    sources = [[] for _ in names]
    for number in range(len(names)):
        if anchored[number]:
            continue
        for sink in sinks[number]:
            if not anchored[sink]:
                sources[sink].append(number)

    # sinks before sources; the logic between anchors has no loop
    mask = [0] * len(names)
    ready = [number for number in range(len(names)) if not anchored[number] and pending[number] == 0]
    done = 0
    while ready:
        number = ready.pop()
        done += 1
        for sink in sinks[number]:
            if anchored[sink]:
                mask[number] |= 1 << UNIT_ORDER[result.unit[names[sink]]]
            else:
                mask[number] |= mask[sink]
        for source in sources[number]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    if done != sum(1 for flag in anchored if not flag):
        raise InputError("the logic between registers has a loop")
    return {names[number]: bin(mask[number]).count("1")
            for number in range(len(names)) if not anchored[number]}
