#!/usr/bin/env python3
# ==============================================================================
# spare_patch.py
# Metal-only patch onto spare cells
# ==============================================================================

"""Gates of a functional change, mapped onto the spare masters of a layout."""

import argparse
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

# Masters of the spare gates and flops that the 2.0 layout placed
SPARE_GATES = ("NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L",
               "INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L")
SPARE_FLOP = "DFFHQNx1_ASAP7_75t_R"
FLOP_KINDS = ("DFFHQNx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_SL")

Failure = base.Failure


def read_list(path):
    listed = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                listed.append(line)
    return listed


# ------------------------------------------------------------------------------
# Changed pins
# ------------------------------------------------------------------------------

def changed_pins(new, old, prover, listed, lanes):
    """New registers, and released register pins whose function changes.

    Random words miss a change under a narrow condition (one register
    address, say), so a listed pin with equal words is compared by the SMT
    solver as well.
    """
    released = {}
    for name, (cell, connections) in old.netlist.instances.items():
        if old.cells[cell].sequential:
            released[base.register_name(name)] = name
    added = []
    changed = []
    for name, (cell, connections) in sorted(new.netlist.instances.items()):
        library = new.cells[cell]
        if not library.sequential:
            continue
        if base.register_name(name) not in released:
            added.append(name)
            continue
        old_name = released[base.register_name(name)]
        old_connections = old.netlist.instances[old_name][1]
        for pin in sorted(connections):
            if library.is_output(pin) or pin in ("CLK", "clk"):
                continue
            new_net = connections.get(pin)
            old_net = old_connections.get(pin)
            if new_net is None or old_net is None:
                continue
            in_list = any(base.matches(name, pattern) for pattern in listed + lanes)
            if new.word(new_net) == old.word(old_net):
                if not in_list or prover.equal(new, new_net, old, old_net):
                    continue
            if not in_list:
                raise Failure("%s/%s differs but is not listed as changed" % (name, pin))
            changed.append((name, old_name, pin))
    for port in new.netlist.outputs:
        if not port.startswith("scan_out") and new.word(port) != old.word(port):
            raise Failure("output port %s changes" % port)
    unused = [pattern for pattern in listed + lanes
              if not any(base.matches(name, pattern) for name, _, _ in changed)
              and not any(base.matches(name, pattern) for name in added)]
    if unused:
        raise Failure("listed registers do not change: %s" % " ".join(unused))
    return added, changed


def lane_candidates(new, old, name, old_name, pin, depth=8):
    """Inputs of the lane gate and nets of the patched netlist that fit them.

    The gate that drives the register's D in the layout must drive nothing
    else. A fit is a net of the patched register's input cone (or its
    complement) which, put on one input of that gate, gives the patched
    register's input function.
    """
    new_net = new.netlist.instances[name][1][pin]
    old_net = old.netlist.instances[old_name][1][pin]
    gate, gate_pin = old.driver[old_net]
    if gate == "=" or len(old.loads.get(old_net, [])) != 1:
        raise Failure("lane gate of %s drives more than its register" % old_name)
    cell, connections = old.netlist.instances[gate]
    library = old.cells[cell]
    function = old.words.function(cell, gate_pin, library)
    values = {}
    for input_pin in library.inputs:
        values[input_pin] = old.word(connections[input_pin])
    target = new.word(new_net)
    cone = []
    frontier = [new_net]
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for net in frontier:
            for input_net in base.cone_inputs(new, net):
                if input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
                    cone.append(input_net)
        frontier = following
    # A fit may also be the gate input's own net ANDed with the new net, as
    # where synthesis of the patched copy moved the reset term of the lanes.
    fits = set()
    for input_pin in library.inputs:
        for net in cone:
            for inverted in (False, True):
                word = new.word(net) ^ (base.MASK if inverted else 0)
                for with_old in (False, True):
                    trial = dict(values)
                    trial[input_pin] = (values[input_pin] & word) if with_old else word
                    if eval(function, {}, trial) & base.MASK == target:
                        fits.add((input_pin, net, inverted,
                                  connections[input_pin] if with_old else None))
    return gate, connections, fits


def lane_cuts(new, old, lanes_changed):
    """One enable net of the patched netlist for each group of lanes.

    The lanes whose gate input sits on one net of the layout take the fit
    that all of them share, so that each group gets one enable.
    """
    entries = []
    for name, old_name, pin in lanes_changed:
        gate, connections, fits = lane_candidates(new, old, name, old_name, pin)
        if not fits:
            raise Failure("no net of the patched netlist fits an input of the lane gate of %s" % old_name)
        entries.append((old_name, gate, connections, fits))
    groups = {}
    for old_name, gate, connections, fits in entries:
        for input_pin, net, inverted, with_old in fits:
            lanes = groups.setdefault((with_old is not None, net, inverted, with_old or ""), {})
            lanes.setdefault(old_name, []).append((gate, input_pin, connections[input_pin]))
    cuts = []
    covered = set()
    # Fits shared by the most lanes first. Each lane moves one input, the one
    # whose net of the layout the most of those lanes share.
    for (anded, net, inverted, with_old), lanes in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        lanes = dict((name, pins) for name, pins in lanes.items() if name not in covered)
        if len(lanes) < 2:
            continue
        shared = {}
        for pins in lanes.values():
            for gate, input_pin, old_net in pins:
                shared[old_net] = shared.get(old_net, 0) + 1
        members = []
        for name, pins in sorted(lanes.items()):
            gate, input_pin, old_net = max(pins, key=lambda pin: (shared[pin[2]], pin[1]))
            members.append((name, gate, input_pin, old_net))
            covered.add(name)
        cuts.append((net, inverted, with_old or None, members))
    missing = [entry[0] for entry in entries if entry[0] not in covered]
    if missing:
        raise Failure("no enable shared with other lanes fits %s" % " ".join(missing))
    return cuts


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

class Cones:
    """Logic of the new nets over nets of the layout, as expressions."""

    def __init__(self, new, old, prover, flops):
        self.new = new
        self.old = old
        self.prover = prover
        self.flops = flops
        self.found = {}
        for net in list(old.driver) + old.netlist.inputs:
            word = old.word(net)
            if net in old.scan or word in (0, base.MASK):
                continue
            driver = old.driver.get(net)
            rank = 2 if driver is None else 3 if driver[0] == "=" else \
                1 if base.is_buffer(old.netlist.instances[driver[0]][0]) else 0
            if word not in self.found or (rank, net) < self.found[word][0]:
                self.found[word] = ((rank, net), net)
        self.nets = {}
        self.inputs = {}
        self.assigns = []
        self.cells = 0
        self.proofs = 0

    def layout_net(self, old_net):
        for label, entry in self.inputs.items():
            if entry == ("old", old_net, None):
                return label
        label = "layout_%d" % len(self.inputs)
        self.inputs[label] = ("old", old_net, None)
        return label

    def net(self, net):
        if net in self.nets:
            return self.nets[net]
        if net in ("1'b0", "1'b1"):
            raise Failure("a constant reaches the patch at %s" % net)
        driver = self.new.driver.get(net)
        if driver is not None and driver[0] in self.flops:
            label = "flop_%d_%s" % (sorted(self.flops).index(driver[0]), driver[1])
            self.inputs[label] = ("flop", driver[0], driver[1])
            self.nets[net] = label
            return label
        word = self.new.word(net)
        if word in self.found:
            old_net = self.found[word][1]
            if self.prover.equal(self.new, net, self.old, old_net):
                self.proofs += 1
                label = "layout_%d" % len(self.inputs)
                self.inputs[label] = ("old", old_net, None)
                self.nets[net] = label
                return label
        if driver is None:
            raise Failure("net %s has no driver and no match in the layout" % net)
        name, pin = driver
        if name == "=":
            self.nets[net] = self.net(pin)
            return self.nets[net]
        cell, connections = self.new.netlist.instances[name]
        library = self.new.cells[cell]
        if library.sequential:
            raise Failure("register output %s/%s is not matched in the layout" % (name, pin))
        label = "cone_%d" % self.cells
        self.cells += 1
        self.nets[net] = label
        values = {}
        for input_pin in library.inputs:
            input_net = connections.get(input_pin)
            values[input_pin] = "1'b0" if input_net is None else self.net(input_net)
        expression = library.outputs[pin].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: values[match.group(0)], expression)
        self.assigns.append((label, expression))
        return label


def write_cones(cones, outputs, path):
    """The cones as one module over the labels of their inputs and outputs."""
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/spare_patch.py; do not edit.\n")
        ports = sorted(cones.inputs) + [label for label, _ in outputs]
        handle.write("module cones(%s);\n" % ", ".join(ports))
        for label in sorted(cones.inputs):
            handle.write("  input %s;\n" % label)
        for label, net in outputs:
            handle.write("  output %s;\n" % label)
        for label, expression in cones.assigns:
            handle.write("  wire %s;\n" % label)
        for label, expression in cones.assigns:
            handle.write("  assign %s = %s;\n" % (label, expression))
        for label, net in outputs:
            handle.write("  assign %s = %s;\n" % (label, net))
        handle.write("endmodule\n")


def write_dont_use(liberty, path):
    """Every cell of the libraries but the spare gates, for the mapping."""
    names = set()
    for library in liberty:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            names |= set(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read()))
    missing = [name for name in SPARE_GATES if name not in names]
    if missing:
        raise Failure("the libraries lack the spare masters %s" % " ".join(missing))
    with open(path, "w") as handle:
        for name in sorted(names - set(SPARE_GATES)):
            handle.write(name + "\n")


def read_mapped(path, liberty):
    """Gates of the mapped cones: (master, {pin: net}) and net aliases."""
    if not os.path.isfile(path):
        raise Failure("%s cannot be read" % path)
    netlist = base.read_netlist(path)
    cells = base.read_liberty(liberty, set(SPARE_GATES))
    gates = []
    for name, (cell, connections) in sorted(netlist.instances.items()):
        if cell not in SPARE_GATES:
            raise Failure("the mapping gave %s (%s), which no spare holds" % (cell, name))
        for pin in cells[cell].inputs + list(cells[cell].outputs):
            if connections.get(pin) is None:
                raise Failure("pin %s of %s (%s) is open in the mapping" % (pin, name, cell))
        gates.append((cell, dict(connections)))
    return gates, sorted(netlist.aliases.items())


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def cones_command(arguments):
    """Changed cones of the patched netlist, written for the mapping."""
    for path in [arguments.new_netlist, arguments.old_netlist, arguments.registers,
                 arguments.lanes] + arguments.liberty:
        if not os.path.isfile(path):
            raise Failure("%s cannot be read" % path)
    listed = read_list(arguments.registers)
    lanes = read_list(arguments.lanes)
    new_netlist = base.read_netlist(arguments.new_netlist)
    old_netlist = base.read_netlist(arguments.old_netlist)
    wanted = {cell for cell, _ in new_netlist.instances.values()}
    wanted |= {cell for cell, _ in old_netlist.instances.values()}
    cells = base.read_liberty(arguments.liberty, wanted)
    words = base.Words(arguments.seed)
    new = base.Model(new_netlist, cells, words, "n")
    old = base.Model(old_netlist, cells, words, "o")
    prover = base.Prover(["z3"], arguments.timeout_ms)

    added, changed = changed_pins(new, old, prover, listed, lanes)
    for name in added:
        if new.netlist.instances[name][0] not in FLOP_KINDS:
            raise Failure("new register %s is a %s; the spare flops are %s"
                          % (name, new.netlist.instances[name][0], SPARE_FLOP))
    print("spare-patch: %d new registers, %d changed register pins" % (len(added), len(changed)))
    cones = Cones(new, old, prover, set(added))

    # Lanes take the new enable at the gate ahead of their register.
    outputs = []
    rewired = []
    lanes_changed = [entry for entry in changed if any(base.matches(entry[0], pattern) for pattern in lanes)]
    old_sources = {}
    for net, inverted, with_old, members in lane_cuts(new, old, lanes_changed):
        expression = ("~" if inverted else "") + cones.net(net)
        if with_old:
            expression = "%s & %s" % (cones.layout_net(with_old), expression)
        outputs.append(("out_%d" % len(outputs), expression))
        for old_name, gate, input_pin, old_net in members:
            rewired.append((gate, input_pin, outputs[-1][0], old_net))
            old_sources.setdefault(old_net, set()).add(outputs[-1][0])
            print("spare-patch: lane %s: %s/%s leaves %s for enable %s"
                  % (old_name, gate, input_pin, old_net, outputs[-1][0]))
    for old_net, enables in sorted(old_sources.items()):
        driver = old.driver.get(old_net, ("-", "-"))[0]
        if len(enables) > 1:
            print("spare-patch: %s (%s) on %s feeds the lanes of %d enables; each takes its own spare copy"
                  % (driver, old.netlist.instances[driver][0] if driver in old.netlist.instances else "port",
                     old_net, len(enables)))

    # Other changed pins take their new cone.
    for name, old_name, pin in changed:
        if any(base.matches(name, pattern) for pattern in lanes):
            continue
        label = cones.net(new.netlist.instances[name][1][pin])
        outputs.append(("out_%d" % len(outputs), label))
        rewired.append((old_name, pin, outputs[-1][0], old.netlist.instances[old_name][1][pin]))
        print("spare-patch: input %s/%s takes a new cone" % (old_name, pin))

    # New registers: data from their cone, clock as their peers
    flops = []
    for name in added:
        connections = new.netlist.instances[name][1]
        label = cones.net(connections["D"])
        outputs.append(("out_%d" % len(outputs), label))
        clock = connections["CLK"]
        peers = sorted(old_name for old_name, (cell, old_connections) in old.netlist.instances.items()
                       if old.cells[cell].sequential and
                       any(base.register_name(peer) == base.register_name(old_name)
                           for peer, peer_pin in new.loads.get(clock, []) if peer_pin == "CLK"))
        peers = [peer for peer in peers if base.matches(peer, arguments.clock_peers)]
        if not peers:
            raise Failure("new register %s shares its clock with no register matching %s"
                          % (name, arguments.clock_peers))
        flops.append((name, outputs[-1][0], [label for label, entry in cones.inputs.items()
                                              if entry[0] == "flop" and entry[1] == name], peers))
    print("spare-patch: %d cells of the patched netlist in the cones, %d nets of the layout proved equal"
          % (cones.cells, cones.proofs))
    print("spare-patch: %d proofs by the SMT solver, %d undecided" % (prover.queries, prover.undecided))
    if prover.undecided:
        raise Failure("%d proofs undecided" % prover.undecided)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.cones)), exist_ok=True)
    write_cones(cones, outputs, arguments.cones)
    write_dont_use(arguments.liberty, arguments.dont_use)
    state = {"inputs": cones.inputs, "rewired": rewired, "flops": flops}
    with open(arguments.state, "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
    print("spare-patch: cones written to %s" % arguments.cones)
    return 0


def patch_command(arguments):
    """Patch for the layout script from the mapped cones."""
    with open(arguments.state) as handle:
        state = json.load(handle)
    inputs = dict((label, tuple(entry)) for label, entry in state["inputs"].items())
    gates, aliases = read_mapped(arguments.mapped, arguments.liberty)
    alias = dict(aliases)

    def resolve(label):
        seen = set()
        while label in alias and label not in seen:
            seen.add(label)
            label = alias[label]
        return label

    kinds = {}
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by scripts/spare_patch.py; do not edit.\n")
        handle.write("set spare_gates {}\nset spare_inputs {}\nset spare_rewired {}\n"
                     "set spare_flops {}\nset spare_aliases {}\n\n")
        for label, (kind, net, pin) in sorted(inputs.items()):
            if kind == "old":
                handle.write("lappend spare_inputs [list %s {%s}]\n" % (label, net))
        for index, (master, pins) in enumerate(gates):
            kinds[master] = kinds.get(master, 0) + 1
            handle.write("lappend spare_gates [list gate_%d %s [list %s]]\n"
                         % (index, master, " ".join("{%s %s}" % item for item in sorted(pins.items()))))
        for left, right in aliases:
            handle.write("lappend spare_aliases [list %s %s]\n" % (left, right))
        for gate, pin, label, old_net in state["rewired"]:
            handle.write("lappend spare_rewired [list {%s} %s %s]\n" % (gate, pin, label))
        for name, data_label, output_labels, peers in state["flops"]:
            kinds[SPARE_FLOP] = kinds.get(SPARE_FLOP, 0) + 1
            handle.write("lappend spare_flops [list {%s} %s %s [list %s] [list %s]]\n"
                         % (name, SPARE_FLOP, data_label, " ".join(output_labels),
                            " ".join("{%s}" % peer for peer in peers)))
    print("spare-patch: %d gates and %d flops on spares" % (len(gates), len(state["flops"])))
    for master in sorted(kinds):
        print("spare-patch:   %-24s %d" % (master, kinds[master]))

    # Nets that the change touches, for the goal of rerouted nets
    labels = set()
    for master, pins in gates:
        labels.update(resolve(net) for net in pins.values())
    for name, data_label, output_labels, peers in state["flops"]:
        labels.add(resolve(data_label))
        labels.update(resolve(label) for label in output_labels)
    for gate, pin, label, old_net in state["rewired"]:
        labels.add(resolve(label))
    layout = set(inputs[label][1] for label in labels if label in inputs and inputs[label][0] == "old")
    new_nets = [label for label in labels if label not in inputs]
    left = set(old_net for gate, pin, label, old_net in state["rewired"])
    print("spare-patch: nets of the patch: %d new, %d of the layout that gain a load, %d more that lose one"
          % (len(new_nets), len(layout), len(left - layout)))
    print("spare-patch: spare cells used: %d, clock nets joined: %d"
          % (len(gates) + len(state["flops"]), len(state["flops"])))
    print("spare-patch: written to %s" % arguments.output)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cones = commands.add_parser("cones", help="changed cones of the patched netlist")
    cones.add_argument("new_netlist", help="synthesized patched copy")
    cones.add_argument("old_netlist", help="final netlist of the layout")
    cones.add_argument("--cones", required=True, help="module of the cones, for the mapping")
    cones.add_argument("--dont-use", required=True, help="list of the cells that the mapping must not use")
    cones.add_argument("--state", required=True, help="what the patch command needs besides the mapping")
    cones.add_argument("--liberty", nargs="+", required=True)
    cones.add_argument("--registers", required=True, help="registers whose inputs the change alters")
    cones.add_argument("--lanes", required=True, help="registers whose lane gate takes the new enable")
    cones.add_argument("--clock-peers", required=True,
                       help="pattern of the released registers whose clock net a new register may join")
    cones.add_argument("--seed", type=int, default=11)
    cones.add_argument("--timeout-ms", type=int, default=20000)
    patch = commands.add_parser("patch", help="patch for the layout script from the mapped cones")
    patch.add_argument("state")
    patch.add_argument("mapped", help="the cones mapped onto the spare gates")
    patch.add_argument("output", help="patch for the layout script")
    patch.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "cones":
            return cones_command(arguments)
        return patch_command(arguments)
    except Failure as failure:
        print("FAIL spare-patch: %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
