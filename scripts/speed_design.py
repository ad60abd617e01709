#!/usr/bin/env python3
# ==============================================================================
# speed_design.py
# Set a speed grade's period in a design.json copy
# ==============================================================================

import json
import sys

FAST_CLOCKS = ("core_clk", "ca_clk_a", "ca_clk_b")


def main():
    if len(sys.argv) != 3:
        print("usage: speed_design.py DESIGN_JSON PERIOD_NS")
        return 2
    path, period = sys.argv[1], float(sys.argv[2])
    with open(path) as handle:
        design = json.load(handle)

    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in FAST_CLOCKS:
            clock["period_ns"] = period
            clock["target_ns"] = period
            seen.add(clock["port"])
    missing = sorted(set(FAST_CLOCKS) - seen)
    if missing:
        print("speed_design: no clock entry for " + " ".join(missing))
        return 1

    # The bench takes the period of its clocks from +period_ns.
    plusarg = "+period_ns=%g" % period
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        print("speed_design: bench runs missing or already given a period")
        return 1
    design["bench"]["plusargs"] = [run + " " + plusarg for run in runs]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("speed_design: %s at %g ns, %d bench runs with %s" % (path, period, len(runs), plusarg))
    return 0


if __name__ == "__main__":
    sys.exit(main())
