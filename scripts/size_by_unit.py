#!/usr/bin/env python3
# ==============================================================================
# size_by_unit.py
# Cells and registers of the synthesized netlist by unit
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

from unit_attribution import (PER_BANK_FLOPS, UNITS, InputError, attribute, cone_units,
                              kit_lef_files, read_lef, register_group)

TRACKERS = ("u_bank_tracker_a", "u_bank_tracker_b")
PIPELINE_PREFIXES = ("data_access", "held", "modify_", "write_", "last_")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if i == 0 else str(value).rjust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append(" ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:,}"


def synthesis_totals(path):
    totals = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(cells|registers)\s+(\d+)\s*$", line)
            if match:
                totals[match.group(1)] = int(match.group(2))
    for key in ("cells", "registers"):
        if key not in totals:
            raise InputError(f"{path}: no '{key}' line")
    return totals


def tracker_group(result, anchor):
    if result.kind[anchor] in ("macro", "named"):
        return "macros"
    group = register_group(anchor)
    if group in PER_BANK_FLOPS:
        return "per_bank"
    if group.startswith(PIPELINE_PREFIXES):
        return "pipeline"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("results", help="synthesis results report with the cells and registers lines")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        masters = read_lef(kit_lef_files(arguments.platform))
        totals = synthesis_totals(arguments.results)
        result = attribute(arguments.netlist, masters)
        reach = cone_units(result)
    except (InputError, OSError) as error:
        print(f"FAIL size_by_unit: {error}")
        return 2

    kinds = Counter((result.unit[name], result.kind[name]) for name in result.unit)
    registers = sum(count for (_, kind), count in kinds.items() if kind == "register")
    if len(result.unit) != totals["cells"] or registers != totals["registers"]:
        print(f"FAIL size_by_unit: {len(result.unit)} cells and {registers} registers read, "
              f"the report gives {totals['cells']} and {totals['registers']}")
        return 2

    # unit table
    macros = sum(count for (_, kind), count in kinds.items() if kind == "macro")
    standard = len(result.unit) - macros
    rows = []
    for unit in UNITS:
        unit_registers = kinds[(unit, "register")]
        logic = kinds[(unit, "logic")] + kinds[(unit, "named")]
        cells = unit_registers + logic
        rows.append([unit, figure(unit_registers), figure(logic), figure(cells),
                     f"{100.0 * cells / standard:.1f}%", kinds[(unit, "macro")] or ""])
    rows.append(["Total", figure(registers), figure(standard - registers), figure(standard),
                 "100.0%", macros])

    # bank trackers
    groups = Counter()
    flops = Counter()
    for name, unit in result.unit.items():
        if unit not in TRACKERS:
            continue
        if result.kind[name] == "register":
            group = tracker_group(result, name)
            groups[(unit, group, "registers")] += 1
            if group == "per_bank":
                flops[(unit, register_group(name))] += 1
        elif result.kind[name] in ("logic", "named"):
            groups[(unit, tracker_group(result, result.anchor[name]), "logic")] += 1

    labels = (("per_bank", "Per-bank flops and their update"),
              ("pipeline", "Read-modify-write pipeline"),
              ("macros", "Macro inputs and clock gates"),
              ("other", "Queries, events, errors and sweep"))
    tracker_rows = []
    for group, label in labels:
        row = [label]
        for unit in TRACKERS:
            row += [figure(groups[(unit, group, "registers")]), figure(groups[(unit, group, "logic")])]
        tracker_rows.append(row)

    banks = flops[(TRACKERS[0], "bank_open")]
    field_rows = []
    for field in PER_BANK_FLOPS:
        counts = [flops[(unit, field)] for unit in TRACKERS]
        if counts[0] != counts[1] or counts[0] % banks:
            print(f"FAIL size_by_unit: {field} has {counts[0]} and {counts[1]} flops, not a multiple of {banks} banks")
            return 2
        field_rows.append([field, counts[0] // banks, banks, figure(sum(counts))])
    per_bank_flops = sum(flops.values())
    field_rows.append(["Total", per_bank_flops // (2 * banks), 2 * banks, figure(per_bank_flops)])

    single = sum(1 for count in reach.values() if count == 1)
    print(f".. Generated by scripts/size_by_unit.py from {arguments.netlist}")
    print()
    print(rst_table(["Unit", "Registers", "Logic cells", "Cells", "Share", "Macros"], rows))
    print()
    print(rst_table(["Group", "Registers A", "Logic A", "Registers B", "Logic B"], tracker_rows))
    print()
    print(rst_table(["Field", "Bits a bank", "Banks", "Flops"], field_rows))
    print()
    print(f"Instances {len(result.unit)}, standard cells {standard}, macros {macros}, registers {registers}")
    print(f"Logic cells whose fan-out reaches one unit only: {single} of {len(reach)} "
          f"({100.0 * single / len(reach):.1f}%), none: {sum(1 for count in reach.values() if count == 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
