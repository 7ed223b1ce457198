#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py
# Cells added and moved by the layout ECO
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys
from collections import Counter

FIGURES = ["cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted"]
CHANGE_HEADER = ["kind", "name", "master", "x_um", "y_um", "note"]
CHANGE_KINDS = {"added", "removed_fill", "rerouted", "fill_added"}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Hold the ECO's added and moved cells to the frozen base's limit.")
    parser.add_argument("--report", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--changes", required=True, help="change list written by the layout ECO")
    parser.add_argument("--limit", type=int, default=300, help="cells added plus cells moved")
    return parser.parse_args()


# ======================================================================
# Inputs
# ======================================================================

def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no sign-off report")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures")
    frozen = report.get("checks", {}).get("frozen", {}) if isinstance(report.get("checks"), dict) else {}
    return figures, frozen.get("status", "not run")


def read_changes(path):
    """Counts of each kind of change, the added cells' masters and the fill cells added back."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no change list")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != CHANGE_HEADER:
        raise CheckError(f"{path}:1: header is not {' '.join(CHANGE_HEADER)}")
    counts = Counter()
    masters = Counter()
    names = {}
    refilled = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHANGE_HEADER) or fields[0] not in CHANGE_KINDS:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        kind, name, master = fields[:3]
        if kind == "fill_added":
            if not fields[5].isdigit():
                raise CheckError(f"{path}:{number}: fill count '{fields[5]}' is not a number")
            refilled += int(fields[5])
            continue
        if kind in ("added", "removed_fill"):
            key = (kind, name)
            if key in names:
                raise CheckError(f"{path}:{number}: {name} is also {kind} at line {names[key]}")
            names[key] = number
        counts[kind] += 1
        if kind == "added":
            masters[master] += 1
    return counts, masters, refilled


# ======================================================================
# Verdict
# ======================================================================

def main():
    options = arguments()
    verdicts = []

    try:
        figures, frozen_status = read_figures(options.report)
    except CheckError as error:
        print(f"eco cells: {error}")
        figures, frozen_status = None, None
        verdicts.append(("report", False, str(error)))

    try:
        counts, masters, refilled = read_changes(options.changes)
    except CheckError as error:
        print(f"eco cells: {error}")
        counts = None
        verdicts.append(("change_list", False, str(error)))

    if figures is not None:
        print(f"Sign-off report {options.report}, frozen check {frozen_status}")
        missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
        for name in FIGURES:
            print(f"  {name:<14} {figures.get(name, 'missing')}")
        verdicts.append(("figures", not missing,
                         "all frozen figures present" if not missing else "missing: " + ", ".join(missing)))
        if "cells_added" not in missing and "cells_moved" not in missing:
            total = figures["cells_added"] + figures["cells_moved"]
            verdicts.append(("added_and_moved", total <= options.limit,
                             f"{figures['cells_added']:g} added + {figures['cells_moved']:g} moved = "
                             f"{total:g}, limit {options.limit}"))

    if counts is not None:
        print(f"Change list {options.changes}")
        print(f"  added          {counts['added']}")
        print(f"  removed fill   {counts['removed_fill']} (refilled with {refilled} fill cells)")
        print(f"  rerouted nets  {counts['rerouted']}")
        for master, count in sorted(masters.items()):
            print(f"    {count:4d}  {master}")
        verdicts.append(("change_list", counts["added"] > 0, f"{counts['added']} cells added"))
        if figures is not None and isinstance(figures.get("cells_added"), (int, float)):
            verdicts.append(("added_agree", figures["cells_added"] == counts["added"],
                             f"sign-off counts {figures['cells_added']:g} added, the change list "
                             f"{counts['added']}"))

    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
