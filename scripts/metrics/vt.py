#!/usr/bin/env python3
# ==============================================================================
# vt.py
# Threshold-voltage mix of a placed or routed design
# ==============================================================================

import argparse
import sys

from metriclib import (InputError, MACRO_CELLS, PHYSICAL_CELL, def_components,
                       fail_input, flavour, print_table, read_netlist)

CHECK = "vt"
SLVT_LIMIT = 25.0


def cell_masters(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return [master for _, master in def_components(path)]
    netlist = read_netlist(path)
    return [cell for cell, _ in netlist.instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or gate-level Verilog")
    arguments = parser.parse_args()

    try:
        masters = cell_masters(arguments.layout)
    except InputError as error:
        fail_input(CHECK, str(error))

    counts = {"SL": 0, "L": 0, "R": 0}
    physical = macros = 0
    for master in masters:
        if PHYSICAL_CELL.match(master):
            physical += 1
        elif master in MACRO_CELLS:
            macros += 1
        elif flavour(master):
            counts[flavour(master)] += 1
        else:
            fail_input(CHECK, f"cell {master} has no threshold flavour")

    logic = sum(counts.values())
    if logic == 0:
        fail_input(CHECK, f"no standard cells in {arguments.layout}")

    share = {key: 100.0 * value / logic for key, value in counts.items()}
    print(f"threshold mix of {arguments.layout} ({physical} tap, fill and decap cells "
          f"and {macros} macros not counted)")
    print_table(["flavour", "cells", "share %"],
                [["SLVT", counts["SL"], f"{share['SL']:.1f}"],
                 ["LVT", counts["L"], f"{share['L']:.1f}"],
                 ["RVT", counts["R"], f"{share['R']:.1f}"],
                 ["total", logic, "100.0"]])

    verdict = "PASS" if share["SL"] <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} {CHECK}: SLVT {share['SL']:.1f}% of {logic} cells, limit {SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
