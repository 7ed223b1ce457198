#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design description of the patched copy for sign-off
# ----------------------------------------------------------------------

"""Writes the ECO revision's design.json from the patched copy's own.

Every source, bench, data, specification and model path is moved under
the copy's folder, so that sign-off reads the patched files from the
project's root. The file is generated and is never edited by hand.
"""

import json
import os
import sys


def moved(tree, path):
    full = os.path.join(tree, path)
    if not os.path.exists(full):
        raise SystemExit("eco_design: %s does not exist" % full)
    return full


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_design.py TREE OUT.json")
    tree, out = sys.argv[1], sys.argv[2]
    design = json.load(open(os.path.join(tree, "design.json")))
    design["files"] = [moved(tree, path) for path in design["files"]]
    design["inc"] = [moved(tree, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(tree, path) for path in bench["files"]]
    bench["inc"] = [moved(tree, path) for path in bench["inc"]]
    bench["data"] = [moved(tree, path) for path in bench["data"]]

    # the bench reads its cases from the project's root unless told
    if bench["data"] != [os.path.join(tree, "tests/cases")]:
        raise SystemExit("eco_design: the bench data is not tests/cases alone")
    bench["plusargs"] = ["%s +cases=%s" % (args, bench["data"][0]) for args in bench["plusargs"]]
    design["spec"] = moved(tree, design["spec"])
    design["model"] = moved(tree, design["model"])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
