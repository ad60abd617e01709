# ==============================================================================
# liberty_compare.py
# Table-by-table comparison of two block Liberty views
# ==============================================================================
"""Compare every timing table of two Liberty views of one block.

Usage: liberty_compare.py BASE NEW [--tolerance PS] [--list N]

Tables are matched by pin, related pin, timing type, sense, condition and
table name. Tables on the same index grid are compared point by point;
tables on another grid are compared on the base grid by bilinear
interpolation of the new table. Exits 1 on a file that cannot be read or
parsed, on another time unit, or when either view has no table.
"""

import argparse
import re
import sys

TABLE_NAMES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint")
KEY_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"unreadable text at offset {position}")
        position = match.end()
        if not match.group().isspace():
            yield match.group()
    if position != len(text):
        raise LibertyError(f"unreadable text at offset {position}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("file ends inside a group")
        word = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"expected '{expected}', found '{word}' at token {index}")
        index += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                values = []
                while stream[index] != ";":
                    values.append(take())
                    if index >= len(stream):
                        raise LibertyError("file ends inside an attribute")
                take(";")
                group.attributes[name] = unquote(" ".join(values))
            elif following == "(":
                args = []
                while stream[index] != ")":
                    word = take()
                    if word != ",":
                        args.append(unquote(word))
                take(")")
                if index < len(stream) and stream[index] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index] == ";":
                        take(";")
                    group.complex.append((name, args))
            else:
                raise LibertyError(f"unexpected '{following}' after '{name}' at token {index - 1}")

    name = take()
    if name != "library":
        raise LibertyError("the file does not start with a library group")
    take("(")
    library = Group("library", [unquote(take())])
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        raise LibertyError("text after the library group")
    return library


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(value) for value in text.split(",") if value.strip() != ""]
    except ValueError as error:
        raise LibertyError(f"not a number list: {text[:40]}") from error


def indexes(group, templates):
    found = {}
    if group.args and group.args[0] in templates:
        found.update(templates[group.args[0]])
    elif group.args and group.args[0] != "scalar":
        raise LibertyError(f"table {group.kind} names an unknown template {group.args[0]}")
    for name, args in group.complex:
        if name in ("index_1", "index_2"):
            found[name] = numbers(",".join(args))
    return found.get("index_1", [0.0]), found.get("index_2", [0.0])


def table(group, templates):
    rows = [numbers(row) for name, args in group.complex if name == "values" for row in args]
    if not rows:
        raise LibertyError(f"table {group.kind} has no values")
    first, second = indexes(group, templates)
    if len(rows) == 1 and len(first) > 1 and len(rows[0]) == len(first) and len(second) == 1:
        rows = [[value] for value in rows[0]]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise LibertyError(f"table {group.kind} does not match its index sizes")
    return first, second, rows


def collect(library):
    if library.attributes.get("time_unit") != "1ps":
        raise LibertyError(f"time unit {library.attributes.get('time_unit')}, expected 1ps")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {name: numbers(",".join(args)) for name, args in group.complex
                                        if name in ("index_1", "index_2")}
    tables = {}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")

    def pins(group, prefix):
        for child in group.groups:
            if child.kind == "pin":
                yield child.args[0], child
            elif child.kind == "bus":
                yield from pins(child, child.args[0])

    for pin_name, pin in pins(cells[0], ""):
        seen = {}
        for timing in (child for child in pin.groups if child.kind == "timing"):
            arc = (pin_name,) + tuple(timing.attributes.get(name, "") for name in KEY_ATTRIBUTES)
            seen[arc] = seen.get(arc, 0) + 1
            for child in timing.groups:
                if child.kind in TABLE_NAMES:
                    tables[arc + (seen[arc], child.kind)] = table(child, templates)
    if not tables:
        raise LibertyError("no timing table")
    return tables


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    span = axis[upper] - axis[lower]
    return lower, upper, (value - axis[lower]) / span if span else 0.0


def lookup(table_new, x, y):
    first, second, rows = table_new
    i0, i1, fx = interpolate(first, x)
    j0, j1, fy = interpolate(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


def same_grid(base, new):
    return all(len(a) == len(b) and all(abs(p - q) <= 1e-6 + 1e-3 * abs(p) for p, q in zip(a, b))
               for a, b in ((base[0], new[0]), (base[1], new[1])))


def difference(base, new):
    first, second, rows = base
    if same_grid(base, new):
        pairs = [(rows[i][j], new[2][i][j]) for i in range(len(first)) for j in range(len(second))]
    else:
        pairs = [(rows[i][j], lookup(new, first[i], second[j]))
                 for i in range(len(first)) for j in range(len(second))]
    worst = max(pairs, key=lambda pair: abs(pair[1] - pair[0]))
    return worst[1] - worst[0], worst[0], worst[1]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def describe(key):
    pin, related, kind, sense, condition, when, count, name = key
    text = f"{pin} from {related or '-'} {kind or 'combinational'}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" [{condition}]"
    if when:
        text += f" when {when}"
    if count > 1:
        text += f" #{count}"
    return f"{text} {name}"


def main():
    parser = argparse.ArgumentParser(description="Compare the timing tables of two block Liberty views.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps counted as equal")
    parser.add_argument("--list", type=int, default=20, help="largest differences listed")
    options = parser.parse_args()

    views = []
    for path in (options.base, options.new):
        try:
            with open(path) as handle:
                views.append(collect(parse(handle.read())))
        except (OSError, LibertyError) as error:
            print(f"FAIL liberty_compare: {path}: {error}")
            return 1
    base, new = views

    within = over = regridded = 0
    differences = []
    for key in sorted(set(base) & set(new)):
        delta, before, after = difference(base[key], new[key])
        grid = not same_grid(base[key], new[key])
        regridded += grid
        if abs(delta) <= options.tolerance:
            within += 1
        else:
            over += 1
            differences.append((abs(delta), delta, before, after, grid, key))
    only_base = sorted(set(base) - set(new))
    only_new = sorted(set(new) - set(base))

    print(f"liberty_compare: {options.base} against {options.new}")
    print(f"liberty_compare: {len(base)} and {len(new)} tables, {len(set(base) & set(new))} in both")
    print(f"liberty_compare: {within} within {options.tolerance:g} ps, {over} differ by more, "
          f"{regridded} on another index grid")
    print(f"liberty_compare: {len(only_base)} only in the base view, {len(only_new)} only in the new view")
    for key in only_base:
        print(f"  only base  {describe(key)}")
    for key in only_new:
        print(f"  only new   {describe(key)}")
    differences.sort(key=lambda item: (-item[0], item[5]))
    if differences:
        print(f"{'change ps':>10} {'base ps':>10} {'new ps':>10}  grid  table")
    for size, delta, before, after, grid, key in differences[:options.list]:
        print(f"{delta:+10.1f} {before:10.1f} {after:10.1f}  {'new ' if grid else 'same'}  {describe(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
