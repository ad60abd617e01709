#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py
# Scan shift simulation of a gate-level netlist in Icarus
# ==============================================================================

import argparse
import os
import shutil
import subprocess
import sys

CHECK = "scan-sim"
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message, code=2):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(code)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, log {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched gate-level Verilog")
    parser.add_argument("chains", help="chain lengths written by chains.py --write")
    parser.add_argument("out_dir")
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [arguments.netlist, arguments.chains] + arguments.macro:
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")

    models = os.path.join(arguments.out_dir, "models")
    code = subprocess.run([sys.executable, os.path.join(HERE, "sim_models.py"),
                           arguments.netlist, arguments.models, models]).returncode
    if code != 0:
        fail("no cell models for the netlist")

    # Icarus cannot model the kit's conditional edge paths and says so once a
    # path; the run does not depend on them.
    image = os.path.join(arguments.out_dir, "scan_shift.vvp")
    compile_log = os.path.join(arguments.out_dir, "compile.log")
    code = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                "-f", os.path.join(models, "models.f"), *arguments.macro,
                os.path.join(HERE, "scan_shift_tb.sv")], compile_log, arguments.timeout)
    if code != 0:
        with open(compile_log) as handle:
            errors = [line for line in handle if "sorry: ifnone" not in line]
        sys.stdout.writelines(errors[:10])
        fail(f"the netlist does not compile, log {compile_log}")

    run_log = os.path.join(arguments.out_dir, "run.log")
    code = run(["vvp", "-n", image, f"+chains={os.path.abspath(arguments.chains)}"], run_log, arguments.timeout)
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS scan-sim", "FAIL scan-sim"))]
    for line in lines:
        if line.startswith("chain "):
            print(line)
    if code != 0 or len(verdicts) != 1:
        fail(f"the simulation ended without a verdict (exit {code}), log {run_log}")
    print(verdicts[0])
    return 0 if verdicts[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
