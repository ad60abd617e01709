#!/usr/bin/env python3
# ==============================================================================
# hold_trace.py
# Hold-repair cells by cause and by inserting step
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

CHECK = "hold-trace"
STEPS = ("tree", "route", "func", "shift")
CAUSES = (
    ("macro", "macro inputs"),
    ("ca", "CA inputs"),
    ("crossing", "core_clk to half_clk"),
    ("shift", "scan shift"),
    ("other", "other"),
)
LABELS = dict(CAUSES)

NAME_LINE = re.compile(r"^hold_trace: name\t(\S+)\t(\S+)$")
CAUSE_LINE = re.compile(r"^hold_trace: cause\t(\S+)\t(\w+)\t([^\t]+)$")
DONE_LINE = re.compile(r"^hold_trace: done, (\d+) names in (\S+)$")
FAILED_LINE = re.compile(r"^hold_trace: failed, (.*)$")

# Lines of the hold script's own tables
SCRIPT_CAUSE = re.compile(r"^(CA inputs|core_clk to half_clk|macro inputs|scan shift|other|total)"
                          r"\s+(\d+)\s+[\d.]+\s+[\d.]+$")
SCRIPT_GROUP_HEADER = "other, by launching and capturing clock"
SCRIPT_GROUP = re.compile(r"^  (\S.*?)\s+(\d+)\s+[\d.]+$")
SCRIPT_VERDICT = re.compile(r"^(PASS|FAIL) hold: (.*)$")


class TraceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"{path} cannot be read ({error.strerror})")
    if not lines:
        raise TraceError(f"{path} is empty")
    return lines


def trace_lines(path, lines):
    """Numbered trace lines of a session log; a failed session stops here."""
    for number, line in enumerate(lines, 1):
        if not line.startswith("hold_trace:"):
            continue
        failed = FAILED_LINE.match(line)
        if failed:
            raise TraceError(f"{path}: the session failed, {failed.group(1)}")
        yield number, line


def unparsed(path, number, line):
    return TraceError(f"{path} line {number} cannot be parsed: '{line[:100]}'")


# ------------------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------------------

def read_names(path):
    """Names of the hold cells of one stage database."""
    lines = read_lines(path)
    names = set()
    done = None
    for number, line in trace_lines(path, lines):
        name = NAME_LINE.match(line)
        if name:
            if name.group(1) in names:
                raise TraceError(f"{path} line {number}: {name.group(1)} is listed twice")
            names.add(name.group(1))
            continue
        closing = DONE_LINE.match(line)
        if closing and done is None:
            done = int(closing.group(1))
            continue
        raise unparsed(path, number, line)
    if done is None:
        raise TraceError(f"{path} has no closing line, so the session did not finish")
    if done != len(names):
        raise TraceError(f"{path} lists {len(names)} names against {done} in its closing line")
    return names


def read_causes(path):
    """{cell: (cause, group)}, checked against the hold script's own counts."""
    lines = read_lines(path)
    cells = {}
    for number, line in trace_lines(path, lines):
        cause = CAUSE_LINE.match(line)
        if not cause:
            raise unparsed(path, number, line)
        name, kind, group = cause.groups()
        if kind not in LABELS or (kind == "other") == (group == "-"):
            raise unparsed(path, number, line)
        if name in cells:
            raise TraceError(f"{path} line {number}: {name} has two causes")
        cells[name] = (kind, group)

    script = {}
    groups = Counter()
    verdict = None
    in_groups = False
    for line in lines:
        if in_groups:
            group = SCRIPT_GROUP.match(line)
            if group:
                groups[group.group(1)] += int(group.group(2))
                continue
            in_groups = False
        total = SCRIPT_CAUSE.match(line)
        if total:
            script[total.group(1)] = int(total.group(2))
        elif line == SCRIPT_GROUP_HEADER:
            in_groups = True
        elif SCRIPT_VERDICT.match(line):
            verdict = SCRIPT_VERDICT.match(line)

    if verdict is None:
        raise TraceError(f"{path} has no verdict of the hold script")
    if verdict.group(1) == "FAIL" and "limit(s) missed" not in verdict.group(2):
        raise TraceError(f"{path}: the hold script stopped, {verdict.group(2)}")
    missing = [label for _, label in CAUSES if label not in script] + \
              (["total"] if "total" not in script else [])
    if missing:
        raise TraceError(f"{path} has no line of the hold script for {', '.join(missing)}")

    counted = Counter(kind for kind, _ in cells.values())
    for kind, label in CAUSES:
        if counted[kind] != script[label]:
            raise TraceError(f"{path}: {counted[kind]} cells traced under {label}, "
                             f"the hold script counts {script[label]}")
    if len(cells) != script["total"]:
        raise TraceError(f"{path}: {len(cells)} cells traced, the hold script counts {script['total']}")
    traced_groups = Counter(group for kind, group in cells.values() if kind == "other")
    if traced_groups != groups:
        raise TraceError(f"{path}: the groups of other differ from the hold script's")
    return cells


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def inserting_steps(label, cells, stage_names):
    """{cell: step}: the first stage database that holds the cell's name."""
    steps = {}
    for name in cells:
        present = [name in stage_names[step] for step in STEPS]
        if not any(present):
            raise TraceError(f"{label}: {name} of the final database is in no stage database")
        first = present.index(True)
        if not all(present[first:]):
            gone = STEPS[present.index(False, first)]
            raise TraceError(f"{label}: {name} is in the {STEPS[first]} database, "
                             f"not in the {gone} one, so its name was used twice")
        steps[name] = STEPS[first]
    return steps


def layout_counts(cells, steps):
    """{(row, step): cells} with rows of every cause and every group of other."""
    counts = Counter()
    for name, (kind, group) in cells.items():
        rows = [LABELS[kind], "total"]
        if kind == "other":
            rows.append("  " + group)
        for row in rows:
            counts[(row, steps[name])] += 1
            counts[(row, "all")] += 1
    return counts


def row_order(layouts):
    groups = Counter()
    for _, counts, _ in layouts:
        for (row, step), value in counts.items():
            if row.startswith("  ") and step == "all":
                groups[row] += value
    order = []
    for _, label in CAUSES:
        order.append(label)
        if label == "other":
            order += sorted(groups, key=lambda row: (-groups[row], row))
    return order + ["total"]


def split(counts, row):
    return " / ".join(str(counts[(row, step)]) for step in STEPS)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=6, action="append", required=True,
                        metavar=("LABEL", "CAUSES", "TREE", "ROUTE", "FUNC", "SHIFT"),
                        help="the hold script's trace on the final database and the names of each stage")
    arguments = parser.parse_args()

    layouts = []
    try:
        for label, causes, *stage_logs in arguments.layout:
            cells = read_causes(causes)
            stage_names = {step: read_names(log) for step, log in zip(STEPS, stage_logs)}
            counts = layout_counts(cells, inserting_steps(label, cells, stage_names))
            inserted = {step: len(stage_names[step] - stage_names[STEPS[index - 1]]) if index
                        else len(stage_names[step]) for index, step in enumerate(STEPS)}
            layouts.append((label, counts, inserted))
    except TraceError as error:
        print(f"FAIL {CHECK}: {error}")
        return 2

    rows = row_order(layouts)
    width = max(len(row) for row in rows) + 2
    heading = "".join(f"{label + ', ' + ' / '.join(STEPS):>34}{'total':>7}" for label, _, _ in layouts)
    print("hold-repair cells by cause and by the step that inserted them")
    print(f"{'cause':<{width}}{heading}")
    for row in rows:
        line = "".join(f"{split(counts, row):>34}{counts[(row, 'all')]:>7}" for _, counts, _ in layouts)
        print(f"{row:<{width}}{line}")
    for label, _, inserted in layouts:
        print(f"{label}: names new in each stage database, "
              + ", ".join(f"{step} {inserted[step]}" for step in STEPS))
    print(f"PASS {CHECK}: " + ", ".join(f"{label} {counts[('total', 'all')]} cells"
                                         for label, counts, _ in layouts) + ", each placed in a step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
