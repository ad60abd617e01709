#!/usr/bin/env python3
# ==============================================================================
# surplus_hold.py
# Surplus macro-input hold cells, area and workload power
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_trace  # noqa: E402

CHECK = "surplus-hold"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")
STATES = {"full": ("placed", "removed"), "kept": ("kept",)}
CLOSE_MARGIN = 10.0

SESSION_LINE = re.compile(r"^surplus_hold: session\t(full|kept)\t(SS|TT|FF)\t(\S+)$")
CELL_LINE = re.compile(r"^surplus_hold: cell\t(\S+)\t(\S+)\t(\d+\.\d+)$")
REACH_LINE = re.compile(r"^surplus_hold: reach\t(\S+)\t(\S+)\t(macro|register)\t(\S+)$")
PORT_LINE = re.compile(r"^surplus_hold: port\t(\S+)\t(\S+)$")
SLACK_LINE = re.compile(r"^surplus_hold: slack\t(placed|removed|kept)\t(\S+)\t(-?\d+\.\d+|untimed)$")
KEPT_LINE = re.compile(r"^surplus_hold: kept\t(\S+)$")
DONE_LINE = re.compile(r"^surplus_hold: done, (full|kept), (\d+) cells, (\d+) taken out, (\d+) endpoints$")
CELL_AREA_LINE = re.compile(r"^standard cells\s+(\d+\.\d+)$")
FAILED_LINE = re.compile(r"^FAIL [\w-]+: (.*)$")

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_KINDS = ("internal", "switching", "leakage", "total")


class SurplusError(Exception):
    pass


def unparsed(path, number, line):
    return SurplusError(f"{path} line {number} cannot be parsed: '{line[:100]}'")


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SurplusError(f"{path} cannot be read ({error.strerror})")
    if not lines:
        raise SurplusError(f"{path} is empty")
    return lines


# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

def macro_cells(path, none_allowed=False):
    """Macro-input cells by the hold script's own causes, and the standard-cell area."""
    try:
        causes = hold_trace.read_causes(path)
    except hold_trace.TraceError as error:
        raise SurplusError(str(error))
    cells = sorted(name for name, (kind, _) in causes.items() if kind == "macro")
    if not cells and not none_allowed:
        raise SurplusError(f"{path}: the hold script gives no cell under macro inputs")
    areas = [float(match.group(1)) for match in map(CELL_AREA_LINE.match, read_lines(path)) if match]
    if len(areas) != 1:
        raise SurplusError(f"{path} has {len(areas)} standard-cell area lines of the hold script, not 1")
    return cells, len(causes), areas[0]


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

class Session:
    def __init__(self, path, corner, mode, step):
        self.path, self.corner, self.mode, self.step = path, corner, mode, step
        self.cells = {}
        self.reach = defaultdict(dict)
        self.ports = defaultdict(set)
        self.slack = {state: {} for state in STATES[step]}
        self.kept = set()
        self.removed = None
        self.read()

    def read(self):
        path = self.path
        header = None
        for number, line in enumerate(read_lines(path), 1):
            failed = FAILED_LINE.match(line)
            if failed:
                raise SurplusError(f"{path}: the session failed, {failed.group(1)}")
            if not line.startswith("surplus_hold:"):
                continue
            if self.removed is not None:
                raise SurplusError(f"{path} line {number} follows the closing line")
            match = SESSION_LINE.match(line)
            if match and header is None:
                header = match.groups()
                if header[0] != self.step:
                    raise SurplusError(f"{path} is a {header[0]} session, expected {self.step}")
                continue
            if header is None:
                raise SurplusError(f"{path} line {number} comes before the session line")
            if self.read_line(path, number, line):
                continue
            raise unparsed(path, number, line)
        if header is None:
            raise SurplusError(f"{path} has no session line")
        if self.removed is None:
            raise SurplusError(f"{path} has no closing line, so the session did not finish")

    def read_line(self, path, number, line):
        match = CELL_LINE.match(line)
        if match:
            name, master, area = match.groups()
            if name in self.cells:
                raise SurplusError(f"{path} line {number}: {name} is listed twice")
            self.cells[name] = (master, float(area))
            return True
        match = REACH_LINE.match(line)
        if match:
            name, pin, kind, owner = match.groups()
            if name not in self.cells:
                raise SurplusError(f"{path} line {number}: {name} reaches a pin before its cell line")
            self.reach[name][pin] = (kind, owner)
            return True
        match = PORT_LINE.match(line)
        if match:
            self.ports[match.group(1)].add(match.group(2))
            return True
        match = SLACK_LINE.match(line)
        if match:
            state, pin, value = match.groups()
            if state not in self.slack or pin in self.slack[state]:
                raise unparsed(path, number, line)
            self.slack[state][pin] = None if value == "untimed" else float(value)
            return True
        match = KEPT_LINE.match(line)
        if match:
            self.kept.add(match.group(1))
            return True
        match = DONE_LINE.match(line)
        if match:
            step, cells, removed, endpoints = match.groups()
            self.check_closing(step, int(cells), int(removed), int(endpoints))
            self.removed = int(removed)
            return True
        return False

    def check_closing(self, step, cells, removed, endpoints):
        path = self.path
        pins = {pin for reached in self.reach.values() for pin in reached}
        if step != self.step or cells != len(self.cells) or endpoints != len(pins):
            raise SurplusError(f"{path}: the closing line does not match the session's "
                               f"{len(self.cells)} cells and {len(pins)} endpoints")
        if removed != len(self.cells) - len(self.kept):
            raise SurplusError(f"{path}: {removed} cells taken out against "
                               f"{len(self.cells) - len(self.kept)} listed")
        for state, slacks in self.slack.items():
            if set(slacks) != pins:
                raise SurplusError(f"{path}: {len(slacks)} {state} slacks for {len(pins)} endpoints")

    def endpoints(self):
        found = {}
        for reached in self.reach.values():
            found.update(reached)
        return found


def read_sessions(entries, step, cells):
    sessions = []
    for corner, mode, path in entries:
        session = Session(path, corner, mode, step)
        if sorted(session.cells) != cells:
            raise SurplusError(f"{path} holds {len(session.cells)} cells, not the "
                               f"{len(cells)} macro-input cells of the hold script")
        sessions.append(session)
    if sorted((session.corner, session.mode) for session in sessions) != \
            sorted((corner, mode) for corner in CORNERS for mode in MODES):
        raise SurplusError(f"the {step} sessions do not cover every corner in both modes")
    first = sessions[0]
    for session in sessions[1:]:
        if session.reach != first.reach or session.cells != first.cells:
            raise SurplusError(f"{session.path} reaches other endpoints than {first.path}")
    return sessions


def least(slacks, pins=None):
    values = [(value, pin) for pin, value in slacks.items()
              if value is not None and (pins is None or pin in pins)]
    return min(values) if values else (None, None)


def missing(sessions, state):
    """{pin: [(slack, corner, mode)]} of the endpoints under 0 ps."""
    misses = defaultdict(list)
    for session in sessions:
        for pin, value in session.slack[state].items():
            if value is not None and value < 0:
                misses[pin].append((value, session.corner, session.mode))
    return misses


def on_missing(sessions):
    """Cells that reach an endpoint missing hold without the cells."""
    pins = set(missing(sessions, "removed"))
    return sorted(name for name, reached in sessions[0].reach.items() if pins & set(reached))


def keep_set(sessions):
    """Cells on each missing endpoint's own branch.

    A cell that also reaches endpoints that meet hold without the cells sits
    on a shared trunk and is kept only where the endpoint has no cell of its
    own. The kept sessions then show whether the cells kept are enough.
    """
    reach = sessions[0].reach
    misses = set(missing(sessions, "removed"))
    keep = set()
    for pin in misses:
        on_pin = [name for name, reached in reach.items() if pin in reached]
        own = [name for name in on_pin if set(reach[name]) <= misses]
        keep |= set(own or on_pin)
    return sorted(keep)


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_power(path, wanted):
    """{instance: (master, {kind: watts})} of the wanted cells, and the block's sums."""
    lines = read_lines(path)
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    if start == len(lines) or lines[start].split("\t") != POWER_HEADER:
        raise SurplusError(f"{path} line {start + 1} is not the header {' '.join(POWER_HEADER)}")
    found = {}
    block = dict.fromkeys(POWER_KINDS, 0.0)
    for number, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = dict(zip(POWER_KINDS, map(float, fields[2:])))
        except ValueError:
            raise unparsed(path, number, line)
        for kind in POWER_KINDS:
            block[kind] += values[kind]
        if fields[0] in wanted:
            if fields[0] in found:
                raise SurplusError(f"{path} line {number}: {fields[0]} is listed twice")
            found[fields[0]] = (fields[1], values)
    absent = sorted(set(wanted) - set(found))
    if absent:
        raise SurplusError(f"{path} lacks {len(absent)} of the listed cells, the first {absent[0]}")
    return found, block


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def macro_label(reached):
    """The macro that a cell reaches, or how many and in which units."""
    macros = sorted({owner for kind, owner in reached.values() if kind == "macro"})
    if len(macros) <= 1:
        return macros[0] if macros else "none"
    patterns = {re.sub(r"\[\d+\]", "[*]", macro) for macro in macros}
    if len(patterns) == 1:
        return f"{patterns.pop()} ({len(macros)})"
    units = sorted({macro.split(".")[0] for macro in macros})
    return f"{len(macros)} macros in {'+'.join(units)}"


def field(label, value):
    return f"{label:<52}{value}"


def slack_text(value):
    return "untimed" if value is None else f"{value:+.1f}"


def report(arguments):
    cells, hold_total, cell_area = macro_cells(arguments.causes, arguments.none_allowed)
    full = read_sessions(arguments.full, "full", cells)
    kept_sessions = read_sessions(arguments.kept, "kept", cells)
    if not cells:
        lines = [field("macro-input hold cells (the hold script's causes)", f"0 of {hold_total}"),
                 field("surplus cells", 0),
                 f"PASS {CHECK}: no hold cell under macro inputs, so none is surplus"]
        return lines, [], 0
    if kept_sessions[0].reach != full[0].reach:
        raise SurplusError(f"{kept_sessions[0].path} reaches other endpoints than {full[0].path}")
    keep = keep_set(full)
    for session in kept_sessions:
        if sorted(session.kept) != keep:
            raise SurplusError(f"{session.path} keeps {len(session.kept)} cells, not the {len(keep)} "
                               "on the branches of the endpoints missing without them")
    first = full[0]
    endpoints = first.endpoints()
    macro_pins = {pin for pin, (kind, _) in endpoints.items() if kind == "macro"}
    ports = set().union(*first.ports.values()) if first.ports else set()
    surplus = sorted(set(cells) - set(keep))
    power, block = read_power(arguments.power, surplus)
    for name in surplus:
        if power[name][0] != first.cells[name][0]:
            raise SurplusError(f"{arguments.power}: {name} is a {power[name][0]}, "
                               f"the database has a {first.cells[name][0]}")

    lines = []
    say = lines.append
    say(field("macro-input hold cells (the hold script's causes)", f"{len(cells)} of {hold_total}"))
    say(field("endpoints reached forward through logic", f"{len(endpoints)}, {len(macro_pins)} macro pins"
              + (f", {len(ports)} output ports besides" if ports else "")))
    say("")
    for state, title in (("placed", "every cell in place"), ("removed", f"all {len(cells)} taken out")):
        say(f"least hold slack with {title}, ps (every endpoint / macro pins)")
        say(f"{'corner':<8}" + "".join(f"{mode:>24}" for mode in MODES))
        for corner in CORNERS:
            row = f"{corner:<8}"
            for mode in MODES:
                session = next(s for s in full if s.corner == corner and s.mode == mode)
                every, _ = least(session.slack[state])
                on_macros, _ = least(session.slack[state], macro_pins)
                row += f"{slack_text(every) + ' / ' + slack_text(on_macros):>24}"
            say(row)
        say("")
    misses = missing(full, "removed")
    say(field(f"endpoints missing hold with all {len(cells)} taken out", len(misses)))
    for pin in sorted(misses):
        worst = ", ".join(f"{value:+.1f} {corner} {mode}" for value, corner, mode in sorted(misses[pin]))
        say(f"  {pin}  {worst}")
    reaching = on_missing(full)
    say(field("cells that reach a missing endpoint", " ".join([str(len(reaching))] + reaching)))
    say(field("cells kept, on a missing endpoint's own branch", " ".join([str(len(keep))] + keep)))
    say("")

    say(f"least hold slack with only the {len(keep)} kept cells, ps (every endpoint / macro pins, "
        f"macro pins under {CLOSE_MARGIN:.0f} ps)")
    say(f"{'corner':<8}" + "".join(f"{mode:>24}" for mode in MODES))
    closing = []
    untimed = set()
    for corner in CORNERS:
        row = f"{corner:<8}"
        for mode in MODES:
            session = next(s for s in kept_sessions if s.corner == corner and s.mode == mode)
            slacks = session.slack["kept"]
            every, _ = least(slacks)
            on_macros, _ = least(slacks, macro_pins)
            near = sum(1 for pin in macro_pins if slacks[pin] is not None and slacks[pin] < CLOSE_MARGIN)
            row += f"{slack_text(every) + ' / ' + slack_text(on_macros) + f', {near}':>24}"
            closing += [(pin, value, corner, mode) for pin, value in slacks.items()
                        if value is not None and value < 0]
            untimed |= {pin for pin, value in slacks.items() if value is None}
        say(row)
    if untimed:
        say(field("endpoints untimed in at least one mode or corner", len(untimed)))
    say("")

    area = sum(first.cells[name][1] for name in surplus)
    sums = {kind: sum(power[name][1][kind] for name in surplus) for kind in POWER_KINDS}
    say(field("surplus cells", len(surplus)))
    say(field("area", f"{area:.2f} um2, {100 * area / cell_area:.2f}% of {cell_area:.2f} um2 of standard cells"))
    say(field("power at the workload", f"{1e3 * sums['total']:.3f} mW (internal {1e3 * sums['internal']:.3f}, "
              f"switching {1e3 * sums['switching']:.3f}, leakage {1e6 * sums['leakage']:.2f} uW)"))
    say(field("", f"{100 * sums['total'] / block['total']:.2f}% of the file's {1e3 * block['total']:.2f} mW "
                  "over all its instances"))
    say("")

    groups = defaultdict(list)
    for name in surplus:
        groups[macro_label(first.reach[name])].append(name)
    order = sorted(groups, key=lambda label: (-len(groups[label]), label))
    width = max(len(label) for label in order + ["macro reached"]) + 2
    say("surplus cells by the macro that they reach")
    say(f"{'macro reached':<{width}}{'cells':>6}{'area um2':>10}{'power uW':>10}")
    for label in order:
        say(f"{label:<{width}}{len(groups[label]):>6}"
            f"{sum(first.cells[name][1] for name in groups[label]):>10.2f}"
            f"{1e6 * sum(power[name][1]['total'] for name in groups[label]):>10.2f}")
    say(f"{'total':<{width}}{len(surplus):>6}{area:>10.2f}{1e6 * sums['total']:>10.2f}")

    table = [f"{name}\t{first.cells[name][0]}\t{first.cells[name][1]:.6f}\t"
             f"{1e6 * power[name][1]['total']:.4f}\t{macro_label(first.reach[name])}" for name in surplus]
    if closing:
        worst = min(closing, key=lambda entry: entry[1])
        say(f"FAIL {CHECK}: {len({entry[0] for entry in closing})} endpoints miss hold with the "
            f"{len(keep)} kept cells, the worst {worst[0]} {worst[1]:+.1f} ps at {worst[2]} {worst[3]}")
        return lines, table, 1
    say(f"PASS {CHECK}: {len(surplus)} of {len(cells)} macro-input cells surplus, {area:.2f} um2, "
        f"{1e3 * sums['total']:.3f} mW at the workload")
    return lines, table, 0


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def session_entry(values):
    corner, mode, path = values
    if corner not in CORNERS or mode not in MODES:
        raise argparse.ArgumentTypeError(f"{corner} {mode} is no corner and mode")
    return corner, mode, path


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="macro-input cells of the hold script's causes")
    cells.add_argument("causes")
    cells.add_argument("output")
    cells.add_argument("--none-allowed", action="store_true", help="a layout without macro-input cells passes")

    keep = commands.add_parser("keep", help="cells on the branches of the endpoints missing without the cells")
    keep.add_argument("causes")
    keep.add_argument("output")
    keep.add_argument("--full", nargs=3, action="append", required=True, metavar=("CORNER", "MODE", "LOG"))
    keep.add_argument("--none-allowed", action="store_true")

    table = commands.add_parser("report", help="surplus cells, their area and power")
    table.add_argument("causes")
    table.add_argument("--full", nargs=3, action="append", required=True, metavar=("CORNER", "MODE", "LOG"))
    table.add_argument("--kept", nargs=3, action="append", required=True, metavar=("CORNER", "MODE", "LOG"))
    table.add_argument("--power", required=True, help="per-instance power of the sign-off")
    table.add_argument("--list", required=True, help="cell list to write")
    table.add_argument("--summary", required=True, help="summary to write")
    table.add_argument("--heading", default="", help="comment line that opens the list")
    table.add_argument("--none-allowed", action="store_true")
    arguments = parser.parse_args()

    try:
        for name in ("full", "kept"):
            if getattr(arguments, name, None):
                setattr(arguments, name, [session_entry(entry) for entry in getattr(arguments, name)])
        if arguments.command == "cells":
            names, _, _ = macro_cells(arguments.causes, arguments.none_allowed)
            write(arguments.output, names or ["# none"])
            print(f"{CHECK}: {len(names)} macro-input cells in {arguments.causes}")
        elif arguments.command == "keep":
            names, _, _ = macro_cells(arguments.causes, arguments.none_allowed)
            kept = keep_set(read_sessions(arguments.full, "full", names))
            write(arguments.output, kept or ["# none"])
            print(f"{CHECK}: {len(kept)} cells kept on the branches of the endpoints missing without them")
        else:
            lines, table, status = report(arguments)
            write(arguments.summary, lines)
            heading = [arguments.heading] if arguments.heading else []
            write(arguments.list, heading + ["# cell\tmaster\tarea_um2\tpower_uW\tmacro_reached"] + table)
            print("\n".join(lines))
            return status
    except (SurplusError, argparse.ArgumentTypeError) as error:
        print(f"FAIL {CHECK}: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
