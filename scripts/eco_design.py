#!/usr/bin/env python3
# ==============================================================================
# eco_design.py
# Point a patched design.json into its copy
# ==============================================================================

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON COPY_ROOT")
        return 2
    path, root = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)

    # every file that the copy holds is taken from the copy
    def moved(name):
        copied = os.path.join(root, name)
        if not os.path.isfile(copied):
            return name
        return copied

    missing = []
    for key in ("files", "macros"):
        design[key] = [moved(name) for name in design.get(key, [])]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

    for name in design["files"] + design["bench"]["files"] + design["macros"]:
        if not os.path.isfile(name):
            missing.append(name)
    if missing:
        print("eco_design: files missing: " + " ".join(missing))
        return 1

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %s points into %s" % (path, root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
