#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py
# Compare the pins of two LEF abstracts
# ==============================================================================

"""usage: lef_pins.py BASE.lef NEW.lef

Each pin of the macro is taken with its direction, use and every shape
(layer and rectangle). The check fails when a pin is missing on either
side, or differs in direction, use, layer or shape, and when a file holds
no macro, no pin or a line of a PIN block that it does not read.
"""

import re
import sys


def read_pins(path):
    pins = {}
    macros = 0
    current = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.replace(";", " ; ").split()
            if words[0] == "MACRO":
                macros += 1
                continue
            if current is None:
                if words[0] == "PIN":
                    current = words[1]
                    pins[current] = {"direction": None, "use": None, "shapes": set()}
                    layer = None
                continue
            pin = pins[current]
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "END" or words[0] == "PORT":
                layer = None if words[0] == "PORT" else layer
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"lef_pins: {path}:{number}: a shape without a layer")
                corners = tuple(round(float(value), 4) for value in words[1:5])
                pin["shapes"].add((layer,) + corners)
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAMODEL", "CLASS"):
                pin.setdefault("other", []).append(" ".join(words))
            else:
                raise SystemExit(f"lef_pins: {path}:{number}: unread line in pin {current}: {line}")
    if macros != 1:
        raise SystemExit(f"lef_pins: {path} holds {macros} macros, not one")
    if not pins:
        raise SystemExit(f"lef_pins: {path} holds no pin")
    return pins


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    base, new = (read_pins(path) for path in argv)
    failures = []
    for name in sorted(set(base) | set(new)):
        if name not in new:
            failures.append(f"{name}: missing from {argv[1]}")
            continue
        if name not in base:
            failures.append(f"{name}: not in {argv[0]}")
            continue
        for key in ("direction", "use"):
            if base[name][key] != new[name][key]:
                failures.append(f"{name}: {key} {base[name][key]} against {new[name][key]}")
        lost = base[name]["shapes"] - new[name]["shapes"]
        added = new[name]["shapes"] - base[name]["shapes"]
        if lost or added:
            sample = sorted(lost)[:1] + sorted(added)[:1]
            failures.append(f"{name}: {len(lost)} shapes lost, {len(added)} added, such as {sample}")
    shapes = sum(len(pin["shapes"]) for pin in base.values())
    for failure in failures:
        print("FAIL lef-pins: " + failure)
    if failures:
        print(f"lef-pins: {len(failures)} of {len(base)} pins differ")
        return 1
    print(f"PASS lef-pins: {len(base)} pins with {shapes} shapes equal in name, direction, use, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
