#!/usr/bin/env python3
# ==============================================================================
# chains.py
# Scan chain lengths traced through a stitched netlist
# ==============================================================================

import argparse
import re
import sys

sys.setrecursionlimit(10000)

from metriclib import InputError, fail_input, liberty_directions, print_table, read_netlist

CHECK = "chains"
CHAIN_COUNT = 16
BALANCE_LIMIT = 10.0

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
LOCKUP = re.compile(r"^(DLLx|DHLx)\d+_ASAP7_75t_")


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions and not pins:
                continue
            if cell not in directions:
                raise InputError(f"cell {cell} of {name} is in no Liberty file")
            for pin, connection in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise InputError(f"{cell} has no pin {pin} ({name})")
                if connection is None:
                    continue
                bits = connection if isinstance(connection, tuple) else (connection,)
                for position, net in enumerate(bits):
                    if net.startswith("'"):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "input":
                        self.loads.setdefault(self.root(net), []).append((name, pin_bit))
                    else:
                        self.outputs[(name, pin_bit)] = self.root(net)
        self.port_nets = {}
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.port_nets.setdefault(self.root(port), []).append(port)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def output_net(self, instance, pins):
        for pin in pins:
            net = self.outputs.get((instance, pin))
            if net is not None:
                return pin, net
        return None, None

    def scan_targets(self, net, depth=0):
        """Scan inputs and output ports reached from a net through buffers,
        inverters and lockup latches, with the cells passed on the way."""
        # Hold repair of the shift paths strings delay buffers between
        # chain stages; the bound only stops a loop of buffers.
        if depth > 400:
            raise InputError(f"buffer path from {net} is longer than 400 cells")
        found = [("port", port, [], 0) for port in self.port_nets.get(net, [])
                 if port.startswith("scan_out[")]
        for instance, pin in self.loads.get(net, []):
            cell = self.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, [], 0))
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                kind, inversion = "buffer", 1 if INVERTER.match(cell) else 0
                _, next_net = self.output_net(instance, ["Y"])
            elif LOCKUP.match(cell) and pin == "D":
                kind, inversion = "lockup", 0
                _, next_net = self.output_net(instance, ["Q"])
            else:
                continue
            if next_net is None:
                continue
            for target, name, passed, parity in self.scan_targets(next_net, depth + 1):
                found.append((target, name, [kind] + passed, parity ^ inversion))
        return found


def trace(design, index, limit):
    start = design.root(f"scan_in[{index}]")
    if f"scan_in[{index}]" not in design.netlist.ports:
        raise InputError(f"no port scan_in[{index}]")
    net, parity = start, 0
    flops, buffers, lockups = [], 0, 0
    while True:
        targets = design.scan_targets(net)
        if len(targets) != 1:
            names = ", ".join(name for _, name, _, _ in targets[:4]) or "nothing"
            raise InputError(f"chain {index} forks or stops after {len(flops)} flops: "
                             f"{len(targets)} scan targets ({names})")
        target, name, passed, inversion = targets[0]
        parity ^= inversion
        buffers += passed.count("buffer")
        lockups += passed.count("lockup")
        if target == "port":
            if name != f"scan_out[{index}]":
                raise InputError(f"chain {index} ends at {name}")
            return flops, buffers, lockups, parity
        flops.append(name)
        if len(flops) > limit:
            raise InputError(f"chain {index} loops")
        pin, net = design.output_net(name, ["Q", "QN"])
        if net is None:
            raise InputError(f"scan flop {name} drives nothing")
        if pin == "QN":
            parity ^= 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched gate-level Verilog")
    parser.add_argument("liberty", nargs="+", help="Liberty files for pin directions")
    parser.add_argument("--top", default=None)
    parser.add_argument("--write", help="chain lengths and inversions for the shift simulation")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        design = Design(netlist, liberty_directions(arguments.liberty))
        scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
        chains = [trace(design, index, len(scan_flops)) for index in range(CHAIN_COUNT)]
        if f"scan_in[{CHAIN_COUNT}]" in netlist.ports:
            raise InputError(f"more than {CHAIN_COUNT} scan inputs")
    except InputError as error:
        fail_input(CHECK, str(error))

    rows = []
    for index, (flops, buffers, lockups, parity) in enumerate(chains):
        rows.append([index, len(flops), lockups, buffers, "inverted" if parity else "true"])
    print(f"scan chains of {arguments.netlist}")
    print_table(["chain", "flops", "lockups", "buffers", "scan_out"], rows)

    lengths = [len(flops) for flops, _, _, _ in chains]
    on_chains = set(name for flops, _, _, _ in chains for name in flops)
    off_chains = [name for name in scan_flops if name not in on_chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"// written by chains.py from {arguments.netlist}: length, inversion\n")
            for index, (flops, _, _, parity) in enumerate(chains):
                handle.write(f"// chain {index}\n{len(flops):x}\n{parity:x}\n")

    misses = []
    print(f"  {'ok  ' if spread <= BALANCE_LIMIT else 'MISS'}  lengths {min(lengths)} to {max(lengths)}, "
          f"spread {spread:.1f}% of the shortest, limit {BALANCE_LIMIT:.0f}%")
    if spread > BALANCE_LIMIT:
        misses.append("balance")
    print(f"  {'ok  ' if not off_chains else 'MISS'}  {len(on_chains)} of {len(scan_flops)} scan flops on a chain"
          + (f", first left out: {off_chains[0]}" if off_chains else ""))
    if off_chains:
        misses.append("coverage")

    summary = f"{CHAIN_COUNT} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} long"
    if misses:
        print(f"FAIL {CHECK}: {' and '.join(misses)} missed, {summary}")
        return 1
    print(f"PASS {CHECK}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
