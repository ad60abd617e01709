# ==============================================================================
# mutant_proof.py
# Sequential equivalence of surviving mutants with the design, unit by unit
# ==============================================================================
"""Prove that each listed mutant changes no output of the unit that holds it.

Usage: mutant_proof.py --source DIR --cases FILE --work DIR [--jobs N]
                       [--timeout S] [--only N,N]

The cases file (TOML) lists, for each mutant, the patch that writes it into
a copy of the RTL in --source (or, instead of a patch, parameters of the
top that the mutant copy takes, "mutant_parameters"), the unit whose
outputs are compared, the
files that the unit is read from (RTL names, "extra" files beside the cases
file, "models" from the project's root, and "formal" files beside the cases
file that use the global step and are read first by Yosys's Verilog reader
with its formal option), the top's parameters, inputs held
at a constant, the modules kept as black boxes, and the verdict expected
("equivalent" or "differs").

For each case the unit is read twice, as it stands and with the patch, by
Yosys (read_slang). Black boxes are turned inside out: their outputs become
free inputs of the unit and their inputs become outputs that are compared.
A unit with more than one clock, a latch or a clock gate is put on one
global clock (clk2fflogic), so its clocks are free inputs too. The two
copies form a miter whose registers start at zero, and ABC decides whether
any input sequence makes an output differ: by dprove, or for a case with
prover = "pdr" by property-directed reachability.

A case of kind "invariant" reads the unit once (after its patch, if it has
one) and proves that its one output, named by "output", never rises from
a start of zeros, by property-directed reachability; it expects "holds" or
"fails". A wrapper in the cases folder computes that output from the
unit's registers.

A case passes only when ABC's verdict is the one expected. A patch that does
not apply, a tool that fails or is missing, a time-out or an answer that
is neither verdict fails the case, and any failed case makes the exit
status 1.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

EQUIVALENT = re.compile(r"^Networks are equivalent\b", re.M | re.I)
DIFFERS = re.compile(r"^Networks are not equivalent\b", re.M | re.I)
UNDECIDED = re.compile(r"^Networks are undecided\b", re.M | re.I)
PROVED = re.compile(r"^Property proved\b", re.M)
ASSERTED = re.compile(r"^Output 0 of miter \S+ was asserted in frame \d+", re.M)
PROVERS = {
    # ABC's sequential equivalence sequence: simulation, bounded model
    # checking, register correspondence and induction
    "dprove": "read_aiger miter.aig; print_stats; dprove -v",
    # property-directed reachability after register correspondence, for a
    # miter whose proof needs an invariant that induction does not find
    "pdr": "read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T {seconds}",
}
VERDICTS = {"miter": ("equivalent", "differs"), "invariant": ("holds", "fails")}


def fail(message):
    raise RuntimeError(message)


def read_cases(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    cases = data.get("case")
    if not cases:
        fail(f"{path}: no [[case]] entries")
    base = os.path.dirname(os.path.abspath(path))
    for case in cases:
        case.setdefault("kind", "miter")
        needed = ["number", "top", "files", "expect", "change"]
        if case["kind"] == "invariant":
            needed.append("output")
        elif "mutant_parameters" not in case:
            needed.append("patch")
        for key in needed:
            if key not in case:
                fail(f"{path}: a case lacks '{key}'")
        if case["kind"] not in VERDICTS:
            fail(f"{path}: case {case['number']}: kind is one of {sorted(VERDICTS)}")
        if case["expect"] not in VERDICTS[case["kind"]]:
            fail(f"{path}: case {case['number']}: expect is one of {VERDICTS[case['kind']]}")
        if "patch" in case:
            case["patch"] = os.path.join(base, case["patch"])
        case["extra"] = [os.path.join(base, name) for name in case.get("extra", [])]
        case["extra"] += [os.path.abspath(name) for name in case.get("models", [])]
        case["formal"] = [os.path.join(base, name) for name in case.get("formal", [])]
        case.setdefault("parameters", {})
        case.setdefault("constants", {})
        case.setdefault("prover", "dprove")
        if case["prover"] not in PROVERS:
            fail(f"{path}: case {case['number']}: prover is one of {sorted(PROVERS)}")
        case.setdefault("boxes", [])
        case.setdefault("one_clock", False)
        case["mutant_parameters"] = dict(case["parameters"], **case.get("mutant_parameters", {}))
    return cases


def run(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
        except subprocess.TimeoutExpired:
            return None, time.time() - start
        except OSError as error:
            fail(f"{command[0]}: {error}")
    return result.returncode, time.time() - start


def variant_script(case, name, folder):
    files = [os.path.join(folder, name, f) for f in case["files"]] + case["extra"]
    top = case["top"]
    parameters = case["mutant_parameters"] if name == "mutant" else case["parameters"]
    boxes = "".join(f" --blackboxed-module {box}" for box in case["boxes"])
    boxes += "".join(f" -G {key}={value}" for key, value in sorted(parameters.items()))
    # modules on the global step are read first, by the Verilog reader
    lines = [f"read_verilog -formal {name}" for name in case["formal"]]
    lines += [
        f"read_slang {' '.join(files)} --top {top}{boxes}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
    ]
    # inputs held at a constant stop being ports of the unit
    for port, value in sorted(case["constants"].items()):
        lines.append(f"select -assert-count 1 {top}/w:{port}")
        lines.append(f"delete -port {top}/w:{port}")
        lines.append(f"connect -set {port} {int(value)}")
    if case["boxes"]:
        lines.append("expose -evert " + " ".join(f"t:{box}" for box in case["boxes"]))
        lines.append("select -assert-none " + " ".join(f"t:{box}" for box in case["boxes"]))
    if case["kind"] == "invariant":
        # the property's flag is the only output; macro inputs are not judged
        lines.append(f"select -assert-count 1 {top}/o:{case['output']}")
        lines.append(f"delete -port {top}/o:* {top}/w:{case['output']} %d")
    lines += ["opt_clean", "memory -nomap", "memory_map", "opt -fast"]
    if case["one_clock"]:
        lines.append("clk2fflogic")
    if case["kind"] == "invariant":
        lines += ["techmap", "opt -fast", "dffunmap", "setundef -undriven -zero", "setundef -init -zero",
                  "aigmap", "opt_clean -purge", "select -assert-count 1 o:*", "write_aiger -zinit property.aig"]
    else:
        lines += [f"rename {top} {name}", f"write_rtlil {name}.il"]
    return "\n".join(lines) + "\n"


MITER = """read_rtlil gold.il
read_rtlil mutant.il
miter -equiv -flatten gold mutant miter
hierarchy -top miter
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean -purge
write_aiger -zinit miter.aig
"""


def prove(case, work, timeout):
    number = case["number"]
    folder = os.path.join(work, f"mutant_{number}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    if case["kind"] == "invariant":
        return prove_invariant(case, folder, timeout, started)
    for name in ("gold", "mutant"):
        shutil.copytree(SOURCE, os.path.join(folder, name))
    if "patch" not in case:
        return prove_miter(case, folder, timeout, started)
    patch = ["patch", "-p1", "--forward", "--batch", "-d", os.path.join(folder, "mutant"), "-i", case["patch"]]
    code, _ = run(patch + ["--dry-run"], os.path.join(folder, "patch_check.log"), 60, folder)
    if code != 0:
        return f"FAIL mutant {number}: {os.path.basename(case['patch'])} does not apply (patch_check.log)"
    code, _ = run(patch, os.path.join(folder, "patch.log"), 60, folder)
    if code != 0:
        return f"FAIL mutant {number}: patch failed"
    return prove_miter(case, folder, timeout, started)


def prove_miter(case, folder, timeout, started):
    """Both copies are read, the miter is built and the prover decides it."""
    number = case["number"]
    for name in ("gold", "mutant"):
        script = os.path.join(folder, f"{name}.ys")
        with open(script, "w") as out:
            out.write(variant_script(case, name, folder))
        code, _ = run(["yosys", "-q", "-l", f"{name}.log", "-s", script], os.devnull, timeout, folder)
        if code != 0:
            return f"FAIL mutant {number}: reading the {name} unit failed ({name}.log)"
    with open(os.path.join(folder, "miter.ys"), "w") as out:
        out.write(MITER)
    code, _ = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], os.devnull, timeout, folder)
    if code != 0 or not os.path.getsize(os.path.join(folder, "miter.aig")):
        return f"FAIL mutant {number}: the miter was not written (miter.log)"
    log = os.path.join(folder, "prove.log")
    script = PROVERS[case["prover"]].format(seconds=max(timeout - 60, 60))
    code, seconds = run(["yosys-abc", "-c", script], log, timeout, folder)
    text = open(log).read()
    if code is None:
        return f"FAIL mutant {number}: no answer within {timeout} s (prove.log)"
    if code != 0:
        return f"FAIL mutant {number}: the prover exited {code} (prove.log)"
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if not stats:
        return f"FAIL mutant {number}: no miter statistics in prove.log"
    if int(stats.group(3)) == 0 and int(stats.group(4)) == 0:
        return f"FAIL mutant {number}: the miter is empty, so nothing was compared"
    if UNDECIDED.search(text):
        return f"FAIL mutant {number}: the prover left the miter undecided (prove.log)"
    equivalent = bool(EQUIVALENT.search(text) or PROVED.search(text))
    differs = bool(DIFFERS.search(text) or ASSERTED.search(text))
    if equivalent == differs:
        return f"FAIL mutant {number}: no single verdict in prove.log"
    found = ["equivalent" if equivalent else "differs"]
    shape = f"{stats.group(3)} registers, {stats.group(4)} and-gates"
    summary = (f"mutant {number} in {case['top']}: {found[0]}, expected {case['expect']} "
               f"({shape}; {seconds:.0f} s to prove, {time.time() - started:.0f} s in all)")
    if found[0] != case["expect"]:
        return f"FAIL {summary}"
    return f"PASS {summary}"


def prove_invariant(case, folder, timeout, started):
    """An invariant case: the unit's one output flags a state that must never
    be reached from a start of zeros; a patch, if given, is applied first."""
    number = case["number"]
    shutil.copytree(SOURCE, os.path.join(folder, "design"))
    if "patch" in case:
        patch = ["patch", "-p1", "--forward", "--batch", "-d", os.path.join(folder, "design"), "-i", case["patch"]]
        code, _ = run(patch + ["--dry-run"], os.path.join(folder, "patch_check.log"), 60, folder)
        if code != 0:
            return f"FAIL case {number}: {os.path.basename(case['patch'])} does not apply (patch_check.log)"
        run(patch, os.path.join(folder, "patch.log"), 60, folder)
    script = os.path.join(folder, "design.ys")
    with open(script, "w") as out:
        out.write(variant_script(case, "design", folder))
    code, _ = run(["yosys", "-q", "-l", "design.log", "-s", script], os.devnull, timeout, folder)
    if code != 0 or not os.path.getsize(os.path.join(folder, "property.aig")):
        return f"FAIL case {number}: reading the unit failed (design.log)"
    log = os.path.join(folder, "prove.log")
    script = PROVERS["pdr"].format(seconds=max(timeout - 60, 60)).replace("miter.aig", "property.aig")
    code, seconds = run(["yosys-abc", "-c", script], log, timeout, folder)
    text = open(log).read()
    if code is None:
        return f"FAIL case {number}: no answer within {timeout} s (prove.log)"
    if code != 0:
        return f"FAIL case {number}: the prover exited {code} (prove.log)"
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if not stats or int(stats.group(3)) == 0:
        return f"FAIL case {number}: the property has no registers or no statistics (prove.log)"
    holds = bool(PROVED.search(text))
    fails = bool(re.search(r"was asserted in frame \d+", text))
    if holds == fails:
        return f"FAIL case {number}: no single verdict in prove.log"
    found = "holds" if holds else "fails"
    summary = (f"invariant {number} on {case['top']}: {found}, expected {case['expect']} "
               f"({stats.group(3)} registers, {stats.group(4)} and-gates; {seconds:.0f} s to prove, "
               f"{time.time() - started:.0f} s in all)")
    return f"{'PASS' if found == case['expect'] else 'FAIL'} {summary}"


def main():
    global SOURCE
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--only", default="", help="comma-separated mutant numbers")
    options = parser.parse_args()

    SOURCE = os.path.abspath(options.source)
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            print(f"FAIL mutant_proof: {tool} is not on PATH")
            return 1
    if not os.path.isdir(SOURCE):
        print(f"FAIL mutant_proof: {SOURCE} is not a folder")
        return 1
    try:
        cases = read_cases(options.cases)
    except RuntimeError as error:
        print(f"FAIL mutant_proof: {error}")
        return 1
    if options.only:
        wanted = {int(n) for n in options.only.split(",")}
        cases = [case for case in cases if case["number"] in wanted]
        if {case["number"] for case in cases} != wanted:
            print(f"FAIL mutant_proof: --only names a mutant that the cases file lacks")
            return 1
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(prove, case, work, options.timeout): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            try:
                results[case["number"]] = future.result()
            except RuntimeError as error:
                results[case["number"]] = f"FAIL mutant {case['number']}: {error}"
    failed = 0
    for case in cases:
        line = results[case["number"]]
        print(line)
        print(f"    {case['change']}")
        failed += line.startswith("FAIL")
    print(f"mutant_proof: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
