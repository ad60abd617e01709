#!/usr/bin/env python3
# ==============================================================================
# sim_models.py
# Run-time cell models and netlist copy for gate-level simulation
# ==============================================================================

# The kit has behavioural models of its RVT cells only. The netlist copy
# written here names the RVT model of every LVT and SLVT cell, and sends every
# flop and latch through a wrapper that delays its outputs by 10 ps. Without
# that delay, a zero-delay clock tree lets data race through a flop whose
# clock arrives a few simulation steps later than its driver's.

import argparse
import glob
import os
import re
import sys

from metriclib import InputError, fail_input

CHECK = "models"
KIT_CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L|SL)(\s+)", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")


def kit_models(model_dir):
    """{base name: (ports, {port: direction})} of the RVT models."""
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise InputError(f"no RVT cell models in {model_dir}")
    models = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            if not name.endswith("_ASAP7_75t_R"):
                continue
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            port_list = [port.strip() for port in ports.split(",") if port.strip()]
            if set(port_list) != set(directions):
                raise InputError(f"cannot read the ports of model {name} in {path}")
            models[name[:-len("_ASAP7_75t_R")]] = (port_list, directions)
    return models, files


def storage_wrapper(base, ports, directions):
    name = f"{base}_ASAP7_75t_R"
    lines = [f"module {base}_delayed ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    outputs = [port for port in ports if directions[port] == "output"]
    for port in outputs:
        lines.append(f"  wire {port}_raw;")
        lines.append(f"  assign #0.01 {port} = {port}_raw;")
    connections = ", ".join(f".{port}({port}_raw)" if port in outputs else f".{port}({port})" for port in ports)
    lines.append(f"  {name} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("model_dir", help="the kit's verilog/stdcell folder")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    try:
        models, model_files = kit_models(arguments.model_dir)
        if not os.path.isfile(arguments.netlist):
            raise InputError(f"{arguments.netlist} cannot be read")
        with open(arguments.netlist) as handle:
            text = handle.read()
    except InputError as error:
        fail_input(CHECK, str(error))

    used = set()
    physical = set()
    missing = set()

    def rename(match):
        indent, base, vt, space = match.groups()
        if PHYSICAL.match(base):
            physical.add(f"{base}_ASAP7_75t_{vt}")
            return match.group(0)
        if base not in models:
            missing.add(f"{base}_ASAP7_75t_{vt}")
            return match.group(0)
        used.add(base)
        if STORAGE.match(base):
            return f"{indent}{base}_delayed{space}"
        return f"{indent}{base}_ASAP7_75t_R{space}"

    copy = KIT_CELL.sub(rename, text)
    if missing:
        fail_input(CHECK, f"no model for {len(missing)} cells, first {sorted(missing)[0]}")
    if not used:
        fail_input(CHECK, f"no kit cell in {arguments.netlist}")

    os.makedirs(arguments.out_dir, exist_ok=True)
    netlist_copy = os.path.join(arguments.out_dir, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(copy)

    wrappers = os.path.join(arguments.out_dir, "cell_wrappers.v")
    with open(wrappers, "w") as handle:
        handle.write("// Written by sim_models.py at run time\n`timescale 1ns/10ps\n\n")
        for base in sorted(used):
            if STORAGE.match(base):
                handle.write(storage_wrapper(base, *models[base]) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")

    with open(os.path.join(arguments.out_dir, "models.f"), "w") as handle:
        for path in model_files + [wrappers, netlist_copy]:
            handle.write(os.path.abspath(path) + "\n")

    storage = sum(1 for base in used if STORAGE.match(base))
    print(f"{len(used)} cell types modelled by their RVT view, {storage} of them delayed "
          f"storage cells, in {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
