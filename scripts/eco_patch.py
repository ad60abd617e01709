#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch from a resynthesized netlist
# ==============================================================================

"""Cells that a functional change needs, from its resynthesized netlist."""

import argparse
import gzip
import os
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en",)
SCAN_PORTS = ("scan_en",)


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    def is_output(self, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise Failure("unbalanced group in Liberty")


def parse_cell(name, body):
    cell = Cell(name)
    if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or \
            "clock_gating_integrated_cell" in body:
        cell.sequential = True
    # a macro's buses count as one pin each; the netlist gives their bits
    if re.search(r"\bbus\s*\(", body) or name.startswith("fake"):
        cell.sequential = True
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        top = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", top):
            top = re.sub(r"\{[^{}]*\}", "", top)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
        if direction is None:
            continue
        pin = match.group(1)
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            cell.outputs[pin] = function.group(1) if function else None
    return cell


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            raise Failure("function '%s' names '%s'" % (text, token))
    return compile(expression, "<liberty>", "eval")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}


def clean_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def expand_declaration(statement):
    match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
    kind, bus, high, low, names = match.groups()
    result = []
    for name in names.split(","):
        name = clean_name(name)
        if not name:
            continue
        if bus:
            top, bottom = int(high), int(low)
            step = -1 if top >= bottom else 1
            for bit in range(top, bottom + step, step):
                result.append("%s[%d]" % (name, bit))
        else:
            result.append(name)
    return kind, result


def net_expression(text):
    text = text.strip()
    if text == "":
        return None
    if re.fullmatch(r"\d*'[bB][01]", text):
        return "1'b1" if text.endswith("1") else "1'b0"
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\s*\d+\s*\])?$", text)
        if not match:
            raise Failure("net '%s' not parsed" % text)
        return match.group(1) + (match.group(2).replace(" ", "") if match.group(2) else "")
    if text.startswith("{"):
        raise Failure("concatenation '%s' not expected" % text[:60])
    return text.replace(" ", "")


def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            kind, names = expand_declaration(statement)
            if kind == "input":
                netlist.inputs.extend(names)
            elif kind == "output":
                netlist.outputs.extend(names)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise Failure("assign not parsed: %s" % statement[:80])
            netlist.aliases[net_expression(match.group(1))] = net_expression(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure("statement not parsed: %s" % statement[:80])
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [part for part in net.strip("{} \n").split(",")]
                for index, part in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = net_expression(part)
            else:
                connections[pin] = net_expression(net)
        netlist.instances[clean_name(name)] = (cell, connections)
    return netlist


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
            continue
        if character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)
    if "".join(statement).strip():
        yield "".join(statement)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Model:
    """One netlist with its drivers, loads and net words."""

    def __init__(self, netlist, cells, words, tag):
        self.tag = tag
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.driver = {}
        self.loads = {}
        self.value = {}
        self.scan = set()
        for name, (cell, connections) in netlist.instances.items():
            if cell not in cells:
                raise Failure("no Liberty for cell %s (%s)" % (cell, name))
            library = cells[cell]
            for pin, net in connections.items():
                if net is None:
                    continue
                if library.is_output(pin):
                    if net in self.driver:
                        raise Failure("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for alias, source in netlist.aliases.items():
            self.driver.setdefault(alias, ("=", source))

    def word(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            pending = self.resolve(current)
            if pending is None:
                stack.pop()
            else:
                stack.extend(pending)
        return self.value[net]

    def resolve(self, net):
        """Sets the net's word, or gives the nets it waits for."""
        if net == "1'b0":
            self.value[net] = 0
            return None
        if net == "1'b1":
            self.value[net] = MASK
            return None
        if net in self.netlist.inputs:
            base = re.sub(r"\[\d+\]$", "", net)
            self.value[net] = 0 if base in HELD_LOW else self.words.source(("port", net))
            if base in SCAN_PORTS:
                self.scan.add(net)
            return None
        if net not in self.driver:
            raise Failure("net %s has no driver" % net)
        name, pin = self.driver[net]
        if name == "=":
            if pin not in self.value:
                return [pin]
            self.value[net] = self.value[pin]
            if pin in self.scan:
                self.scan.add(net)
            return None
        cell, connections = self.netlist.instances[name]
        library = self.cells[cell]
        if library.sequential or library.outputs.get(pin) is None:
            self.value[net] = self.words.source(("pin", register_name(name), pin))
            return None
        inputs = [connections.get(input_pin) for input_pin in library.inputs]
        waiting = [input_net for input_net in inputs if input_net is not None and input_net not in self.value]
        if waiting:
            return waiting
        values = {}
        for input_pin, input_net in zip(library.inputs, inputs):
            values[input_pin] = self.value[input_net] if input_net is not None else 0
            if input_net in self.scan:
                self.scan.add(net)
        self.value[net] = eval(self.words.function(cell, pin, library), {}, values) & MASK
        return None


class Words:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.sources = {}
        self.functions = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(WIDTH)
        return self.sources[key]

    def function(self, cell, pin, library):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(library.outputs[pin], library.inputs)
        return self.functions[key]


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

def function_terms(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def sum_term():
        terms = [product_term()]
        while peek() == "+":
            take()
            terms.append(product_term())
        return terms[0] if len(terms) == 1 else ["or"] + terms

    def product_term():
        terms = [xor_term()]
        while peek() == "*" or (peek() not in (None, "+", ")", "^")):
            if peek() == "*":
                take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ["and"] + terms

    def xor_term():
        terms = [unary_term()]
        while peek() == "^":
            take()
            terms.append(unary_term())
        return terms[0] if len(terms) == 1 else ["xor"] + terms

    def unary_term():
        token = take()
        if token == "!":
            return ["not", unary_term()]
        if token == "(":
            inner = sum_term()
            if take() != ")":
                raise Failure("function '%s' not parsed" % text)
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return ("pin", token)

    tree = sum_term()
    if position[0] != len(tokens):
        raise Failure("function '%s' not parsed" % text)
    return tree


class Prover:
    """Equality of two nets, each over the shared sources, by an SMT solver."""

    def __init__(self, command, timeout_ms):
        self.command = command
        self.timeout_ms = timeout_ms
        self.names = {}
        self.trees = {}
        self.queries = 0
        self.undecided = 0
        self.process = None
        self.start()

    def start(self):
        import subprocess
        if self.process is not None:
            self.process.kill()
            self.process.wait()
        self.process = subprocess.Popen(self.command + ["-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.defined = set()
        self.send("(set-option :timeout %d)" % self.timeout_ms)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def name(self, model, net):
        key = (id(model), net)
        if key not in self.names:
            self.names[key] = "%s%d" % (model.tag, len(self.names))
        return self.names[key]

    def source(self, key):
        name = "s%d" % (abs(hash(key)) % (1 << 60))
        if name not in self.defined:
            self.defined.add(name)
            self.send("(declare-const %s Bool)" % name)
        return name

    def define(self, model, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.name(model, current)
            if name in self.defined:
                stack.pop()
                continue
            body, waiting = self.body(model, current)
            waiting = [item for item in waiting if self.name(model, item) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.defined.add(name)
            self.send("(define-fun %s () Bool %s)" % (name, body))
        return self.name(model, net)

    def body(self, model, net):
        if net == "1'b0":
            return "false", []
        if net == "1'b1":
            return "true", []
        if net in model.netlist.inputs:
            base = re.sub(r"\[\d+\]$", "", net)
            if base in HELD_LOW:
                return "false", []
            return self.source(("port", net)), []
        name, pin = model.driver[net]
        if name == "=":
            return self.name(model, pin), [pin]
        cell, connections = model.netlist.instances[name]
        library = model.cells[cell]
        if library.sequential or library.outputs.get(pin) is None:
            return self.source(("pin", register_name(name), pin)), []
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = function_terms(library.outputs[pin])
        waiting = []

        def render(tree):
            if isinstance(tree, str):
                return tree
            if isinstance(tree, tuple):
                input_net = connections.get(tree[1])
                if input_net is None:
                    return "false"
                waiting.append(input_net)
                return self.name(model, input_net)
            return "(" + tree[0] + " " + " ".join(render(item) for item in tree[1:]) + ")"

        return render(self.trees[key]), waiting

    def equal(self, first_model, first_net, second_model, second_net):
        first = self.define(first_model, first_net)
        second = self.define(second_model, second_net)
        self.queries += 1
        self.send("(push 1)")
        self.send("(assert (not (= %s %s)))" % (first, second))
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()

        # an undecided proof counts as a difference, so the cone is copied
        import select
        ready, _, _ = select.select([self.process.stdout], [], [], 2 * self.timeout_ms / 1000.0)
        if not ready:
            self.undecided += 1
            self.start()
            return False
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise Failure("solver answered '%s'" % answer)
        if answer == "unknown":
            self.undecided += 1
        return answer == "unsat"


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

BUFFER_PREFIXES = ("BUF", "HB", "CKINV", "INV")


def register_name(name):
    """A register's name without the suffix that tells its inferred kind."""
    return name.split("$", 1)[0]


def matches(name, pattern):
    """Glob match in which only * is special, since names hold brackets."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name) is not None


def cone_inputs(model, net):
    if net in ("1'b0", "1'b1") or net in model.netlist.inputs:
        return []
    driver = model.driver.get(net)
    if driver is None:
        return []
    name, pin = driver
    if name == "=":
        return [pin]
    cell, connections = model.netlist.instances[name]
    library = model.cells[cell]
    if library.sequential or library.outputs.get(pin) is None:
        return []
    return [connections[input_pin] for input_pin in library.inputs if connections.get(input_pin) is not None]


def is_buffer(cell):
    return cell.startswith(BUFFER_PREFIXES)


def input_pins(model, name):
    cell, connections = model.netlist.instances[name]
    library = model.cells[cell]
    return [(pin, connections.get(pin)) for pin in library.inputs]


# Both netlists are simulated on random words, and every register output,
# macro output and input port gets the same word in both. Random words miss
# a difference under a narrow condition (one register address, say), so the
# registers that the change alters are listed by the caller, and any other
# register whose word differs stops the patch. Each net of the released
# netlist that the copy takes in place of a new net is proved equal by the
# SMT solver first. The sign-off's equivalence check proves the whole result.
def build_patch(new, old, prover, listed):
    changed = []
    added = []
    proved_same = 0
    candidates = []
    released = {}
    for name, (cell, connections) in old.netlist.instances.items():
        if old.cells[cell].sequential:
            released[register_name(name)] = name
    for name, (cell, connections) in sorted(new.netlist.instances.items()):
        library = new.cells[cell]
        if not library.sequential and not cell.startswith("fake"):
            continue
        if register_name(name) not in released:
            added.append(name)
            continue
        old_name = released[register_name(name)]
        old_cell, old_connections = old.netlist.instances[old_name]
        pins = sorted(pin for pin in set(connections) | set(old_connections)
                      if not library.is_output(pin) and pin in connections)
        for pin in pins:
            if pin in ("CLK", "clk"):
                continue
            new_net = connections.get(pin)
            old_net = old_connections.get(pin)
            if new_net is None and old_net is None:
                continue
            in_list = any(matches(name, pattern) for pattern in listed)
            if new_net is None or old_net is None or new.word(new_net) != old.word(old_net):
                if not in_list:
                    raise Failure("%s/%s differs but is not in the list of changed registers" % (name, pin))
                changed.append((name, old_name, pin))
                continue
            if in_list:
                candidates.append((name, old_name, pin, new_net, old_net))
    for port in new.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if new.word(port) != old.word(port):
            changed.append(("port", "port", port))

    # nets of the released netlist by word, logic drivers first
    by_word = {}
    for net in list(old.driver) + old.netlist.inputs:
        word = old.word(net)
        if net in old.scan or word in (0, MASK):
            continue
        driver = old.driver.get(net)
        if driver is None:
            rank = 2
        elif driver[0] == "=":
            rank = 3
        else:
            cell = old.netlist.instances[driver[0]][0]
            rank = 1 if is_buffer(cell) else 0
        best = by_word.get(word)
        if best is None or (rank, net) < best[0]:
            by_word[word] = ((rank, net), net)
    found = {word: entry[1] for word, entry in by_word.items()}

    # listed pins with equal words are proved, and copied unless equal
    for name, old_name, pin, new_net, old_net in candidates:
        if prover.equal(new, new_net, old, old_net):
            proved_same += 1
        else:
            changed.append((name, old_name, pin))
    print("eco-patch: %d listed pins proved unchanged" % proved_same)
    unused = [pattern for pattern in listed
              if not any(matches(name, pattern) for name, _, _ in changed)]
    if unused:
        raise Failure("listed registers do not change: %s" % " ".join(unused))

    cells = {}
    nets = {}
    order = []
    counter = [0]

    def copy_net(net):
        """Net of the patched layout that carries the new netlist's net."""
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            raise Failure("a constant reaches the patch at %s" % net)
        word = new.word(net)
        if word in found and prover.equal(new, net, old, found[word]):
            nets[net] = ("old", found[word])
            return nets[net]
        driver = new.driver.get(net)
        if driver is None:
            raise Failure("new net %s has no driver and no match" % net)
        name, pin = driver
        if name == "=":
            nets[net] = copy_net(pin)
            return nets[net]
        cell, connections = new.netlist.instances[name]
        library = new.cells[cell]
        if library.sequential and name not in added:
            raise Failure("register output %s/%s of %s is not matched" % (name, pin, cell))
        counter[0] += 1
        new_net = "eco_net_%d" % counter[0]
        nets[net] = ("new", new_net)
        if name not in cells:
            instance = name if name in added else "eco_cell_%d" % counter[0]
            cells[name] = {"instance": instance, "cell": cell, "pins": {}}
            order.append(name)
            cells[name]["pins"][pin] = ("new", new_net)
            for input_pin, input_net in input_pins(new, name):
                if input_pin in ("CLK", "clk") and name in added:
                    continue
                if input_net is None:
                    continue
                cells[name]["pins"][input_pin] = copy_net(input_net)
        else:
            cells[name]["pins"][pin] = ("new", new_net)
        return nets[net]

    for name in added:
        cell, connections = new.netlist.instances[name]
        library = new.cells[cell]
        for pin in library.outputs:
            if connections.get(pin) is not None:
                copy_net(connections[pin])
        if name not in cells:
            cells[name] = {"instance": name, "cell": cell, "pins": {}}
            order.append(name)
        for input_pin, input_net in input_pins(new, name):
            if input_pin in ("CLK", "clk") or input_net is None:
                continue
            cells[name]["pins"].setdefault(input_pin, copy_net(input_net))

    rewired = []
    for name, old_name, pin in changed:
        if name == "port":
            raise Failure("output port %s changes; the patch handles registers and macros only" % pin)
        connections = new.netlist.instances[name][1]
        rewired.append((old_name, pin, copy_net(connections[pin])))

    # each new register is clocked like the released registers that share its clock
    clocks = {}
    for name in added:
        connections = new.netlist.instances[name][1]
        clock = connections.get("CLK")
        peers = sorted(released[register_name(peer)] for peer, pin in new.loads.get(clock, [])
                       if pin == "CLK" and register_name(peer) in released)
        if not peers:
            raise Failure("new register %s shares its clock with no released register" % name)

        # neighbours of the same unit first
        unit = name.split(".", 1)[0]
        near = [peer for peer in peers if peer.split(".", 1)[0] == unit]
        clocks[name] = near or peers
    return added, changed, cells, order, rewired, clocks


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_quote(text):
    return "{" + text + "}"


def write_patch(path, added, changed, cells, order, rewired, clocks):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; do not edit.\n")
        handle.write("set eco_cells {}\n")
        handle.write("set eco_pins {}\n")
        handle.write("set eco_rewired {}\n")
        handle.write("set eco_clocks {}\n\n")
        for name in order:
            entry = cells[name]
            handle.write("lappend eco_cells [list %s %s]\n" % (tcl_quote(entry["instance"]), entry["cell"]))
        handle.write("\n")
        for name in order:
            entry = cells[name]
            for pin, (kind, net) in sorted(entry["pins"].items()):
                handle.write("lappend eco_pins [list %s %s %s %s]\n"
                             % (tcl_quote(entry["instance"]), pin, kind, tcl_quote(net)))
        handle.write("\n")
        for name, pin, (kind, net) in rewired:
            handle.write("lappend eco_rewired [list %s %s %s %s]\n" % (tcl_quote(name), pin, kind, tcl_quote(net)))
        handle.write("\n")
        for name, peers in sorted(clocks.items()):
            handle.write("lappend eco_clocks [list %s [list %s]]\n"
                         % (tcl_quote(name), " ".join(tcl_quote(peer) for peer in peers)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new_netlist")
    parser.add_argument("old_netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--registers", required=True, help="patterns of the registers that the change alters")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    arguments = parser.parse_args()

    try:
        for path in [arguments.new_netlist, arguments.old_netlist, arguments.registers] + arguments.liberty:
            if not os.path.isfile(path):
                raise Failure("%s cannot be read" % path)
        listed = []
        with open(arguments.registers) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    listed.append(line)
        new_netlist = read_netlist(arguments.new_netlist)
        old_netlist = read_netlist(arguments.old_netlist)
        wanted = {cell for cell, _ in new_netlist.instances.values()}
        wanted |= {cell for cell, _ in old_netlist.instances.values()}
        cells = read_liberty(arguments.liberty, wanted)
        words = Words(arguments.seed)
        new = Model(new_netlist, cells, words, "n")
        old = Model(old_netlist, cells, words, "o")
        prover = Prover([arguments.solver], arguments.timeout_ms)
        added, changed, patch_cells, order, rewired, clocks = build_patch(new, old, prover, listed)
        print("eco-patch: %d proofs by the SMT solver, %d undecided" % (prover.queries, prover.undecided))
    except Failure as failure:
        print("FAIL eco-patch: %s" % failure)
        return 1

    if not added and not changed:
        print("FAIL eco-patch: the netlists do not differ")
        return 1
    write_patch(arguments.output, added, changed, patch_cells, order, rewired, clocks)

    kinds = {}
    for name in order:
        kinds[patch_cells[name]["cell"]] = kinds.get(patch_cells[name]["cell"], 0) + 1
    print("eco-patch: %d new registers, %d changed register or macro pins" % (len(added), len(changed)))
    for name, old_name, pin in changed:
        print("eco-patch: changed %s/%s" % (old_name, pin))
    print("eco-patch: %d cells to add" % len(order))
    for cell in sorted(kinds):
        print("eco-patch:   %-28s %d" % (cell, kinds[cell]))
    print("eco-patch: written to %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
