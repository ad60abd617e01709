# ==============================================================================
# liberty_groups.py
# Largest Liberty table changes by port group, from liberty_compare.py reports
# ==============================================================================
"""Sum up table-by-table reports of liberty_compare.py by port group.

Usage: liberty_groups.py REPORT [REPORT ...]

Each REPORT is the output of liberty_compare.py with a --list long enough
to hold every differing table (the report says how many differ). Ports are
grouped by name without their bit index, and tables by clock and kind
(delay, transition, or the check of a constraint: setup, hold, recovery,
removal, minimum_period, min_pulse_width). For every group the number of tables and
the largest change, with its sign, are printed, one block a report.

Exits 1 when a report cannot be read, lacks its summary lines, lists fewer
tables than it says differ, or holds a table line that cannot be parsed.
"""

import re
import sys
from collections import defaultdict

SUMMARY = re.compile(r"^liberty_compare: (\d+) within [\d.]+ ps, (\d+) differ by more")
HEADER = re.compile(r"^\s*change ps\s+base ps\s+new ps\s+grid\s+table$")
ROW = re.compile(r"^\s*([+-]\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(new|same)\s+(\S+) from (\S+) (.*)$")
KINDS = (("cell_", "delay"), ("transition", "transition"), ("constraint", "constraint"))


CHECKS = ("setup", "hold", "recovery", "removal", "minimum_period", "min_pulse_width")


def kind_of(table):
    words = table.split()
    for key, name in KINDS:
        if key in words[-1]:
            if name != "constraint":
                return name
            # a constraint is named by its check
            for word in words[:-1]:
                for check in CHECKS:
                    if word == check or word.startswith(check + "_"):
                        return check
            return None
    return None


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error}")
    differ = None
    rows = []
    listing = False
    for number, line in enumerate(lines, 1):
        summary = SUMMARY.match(line)
        if summary:
            differ = int(summary.group(2))
            continue
        if HEADER.match(line):
            listing = True
            continue
        if not listing or line.startswith("liberty_compare:") or line.startswith("  only "):
            continue
        row = ROW.match(line)
        if not row:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        kind = kind_of(row.group(7))
        if kind is None:
            raise ValueError(f"{path}:{number}: no table kind in: {line.strip()}")
        port = re.sub(r"\[\d+\]$", "", row.group(5))
        rows.append((port, row.group(6), kind, float(row.group(1))))
    if differ is None:
        raise ValueError(f"{path}: no summary line")
    if len(rows) < differ:
        raise ValueError(f"{path}: {len(rows)} tables listed of {differ} that differ; give a longer --list")
    return rows


def main(paths):
    if not paths:
        print("FAIL liberty_groups: no report given")
        return 1
    for path in paths:
        try:
            rows = read(path)
        except ValueError as error:
            print(f"FAIL liberty_groups: {error}")
            return 1
        groups = defaultdict(lambda: [0, 0.0])
        for port, clock, kind, change in rows:
            entry = groups[(port, clock, kind)]
            entry[0] += 1
            if abs(change) > abs(entry[1]):
                entry[1] = change
        print(f"liberty_groups: {path}, {len(rows)} tables that differ")
        print(f"  {'port':16s} {'clock':10s} {'kind':11s} {'tables':>6s} {'largest ps':>11s}")
        for key in sorted(groups):
            count, change = groups[key]
            print(f"  {key[0]:16s} {key[1]:10s} {key[2]:11s} {count:6d} {change:+11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
