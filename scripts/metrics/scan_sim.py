#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py
# Verdict of the scan shift simulation log
# ==============================================================================

import argparse
import os
import sys

CHECK = "scan-sim"


def fail(message, code=2):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the simulator run of scan_shift_tb")
    parser.add_argument("status", type=int, help="exit status of the simulator")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.log):
        fail(f"no simulator log {arguments.log} (exit {arguments.status})")
    with open(arguments.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdicts = [line for line in lines if line.startswith(("PASS scan-sim", "FAIL scan-sim"))]

    # Without a verdict the log's last lines say why, such as a simulator
    # that is missing or did not compile the netlist.
    if len(verdicts) != 1:
        for line in lines[-10:]:
            print(f"  {line}")
        last = lines[-1].strip() if lines else "empty log"
        fail(f"{len(verdicts)} verdicts in {arguments.log} (exit {arguments.status}), last line: {last}")
    if arguments.status != 0:
        fail(f"the simulator ended with exit {arguments.status} after '{verdicts[0]}'")
    print(verdicts[0])
    return 0 if verdicts[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
