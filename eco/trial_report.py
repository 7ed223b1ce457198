#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trial_report.py
# Cell growth and clamp delay of the trial run
# ----------------------------------------------------------------------

import argparse
import os
import re
import statistics
import sys

RESERVE_MARGIN_NS = 0.5


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_units(path):
    """Cells and registers by instance from the count by unit."""
    units = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[2].isdigit():
                units[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
            elif len(fields) == 4 and fields[0] == "Total":
                units["Total"] = ("", int(fields[1]), int(fields[2]))
    return units


def read_results(path):
    """Cells and registers from a synthesis summary."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("cells", "registers"):
                figures[fields[0]] = int(fields[1])
    return figures.get("cells", 0), figures.get("registers", 0)


ENDPOINT = re.compile(r"^(\S+)/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def read_endpoints(folder):
    """Required, arrival and slack of the worst path into each row register."""
    endpoints = {}
    with open(os.path.join(folder, "endpoints.txt")) as handle:
        for line in handle:
            match = ENDPOINT.match(line)
            if match:
                endpoints[match[1]] = tuple(float(value) for value in match.groups()[1:])
    return endpoints


def read_worst(folder, name):
    """Endpoint and slack of a one-path report, or None."""
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    endpoint = slack = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Endpoint:"):
                endpoint = line.split()[1]
            match = re.match(r"\s*(-?[\d.]+)\s+slack", line)
            if match:
                slack = float(match[1])
    return None if slack is None else (endpoint, slack)


# ----------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------

def cell_growth(arguments):
    print("Cells and registers, revision less base")
    print()
    print("%-28s %-20s %8s %8s %8s %6s" % ("Instance", "Module", "Base", "Revision", "Cells", "Flops"))

    # design synthesized flat, as the flow takes it
    base = read_results(arguments.synth[0])
    revision = read_results(arguments.synth[1])
    print("%-28s %-20s %8d %8d %+8d %+6d"
          % ("sova (flat)", "", base[0], revision[0], revision[0] - base[0], revision[1] - base[1]))

    # design synthesized with every module kept
    base = read_units(arguments.units[0])
    revision = read_units(arguments.units[1])
    for name in sorted(set(base) | set(revision), key=lambda key: (key == "Total", key)):
        old = base.get(name, ("", 0, 0))
        new = revision.get(name, ("", 0, 0))
        if old[1:] != new[1:] or name == "Total":
            label = "Total (modules kept)" if name == "Total" else name
            print("%-28s %-20s %8d %8d %+8d %+6d"
                  % (label, new[0] or old[0], old[1], new[1], new[1] - old[1], new[2] - old[2]))

    # changed modules alone, without constraints
    for unit in arguments.alone_units:
        old = read_results(os.path.join(arguments.alone[0], unit, "results.txt"))
        new = read_results(os.path.join(arguments.alone[1], unit, "results.txt"))
        print("%-28s %-20s %8d %8d %+8d %+6d"
              % (unit + " (alone)", unit, old[0], new[0], new[0] - old[0], new[1] - old[1]))
    print()


def clamp_delay(arguments):
    base = read_endpoints(arguments.paths[0])
    revision = read_endpoints(arguments.paths[1])
    common = sorted(set(base) & set(revision))
    if not common:
        print("No path from the delta registers into the rows in one of the reports")
        return False

    base_worst = min(common, key=lambda name: base[name][2])
    revision_worst = min(common, key=lambda name: revision[name][2])
    delay = base[base_worst][2] - revision[revision_worst][2]
    arrival = [revision[name][1] - base[name][1] for name in common]
    reserve = delay + RESERVE_MARGIN_NS
    short = [name for name in common if base[name][2] < reserve]

    print("Delta registers to row registers, placed, slow corner (%d endpoints)" % len(common))
    print()
    print("%-34s %10s %10s" % ("Figure", "Base", "Revision"))
    print("%-34s %10.3f %10.3f" % ("Worst slack (ns)", base[base_worst][2], revision[revision_worst][2]))
    print("%-34s %10.3f %10.3f" % ("Worst arrival (ns)", max(base[name][1] for name in common),
                                   max(revision[name][1] for name in common)))
    print("%-34s %10d %10d" % ("Endpoints below 0 ns", sum(base[name][2] < 0 for name in common),
                               sum(revision[name][2] < 0 for name in common)))
    print()
    print("Clamp delay, worst slack less worst slack:   %6.3f ns" % delay)
    print("Arrival change by endpoint, median:          %6.3f ns" % statistics.median(arrival))
    print("Arrival change by endpoint, range:           %6.3f to %.3f ns" % (min(arrival), max(arrival)))
    print("Reserve, clamp delay plus %.1f ns:             %6.3f ns" % (RESERVE_MARGIN_NS, reserve))
    print("Base endpoints below the reserve:            %6d of %d" % (len(short), len(common)))
    print("Worst base path: %s" % base_worst)
    print("Worst revision path: %s" % revision_worst)
    print()

    # the same registers into the exit value, and the ceiling into the rows
    for label, name, folder in [("Delta registers to any endpoint, base", "worst_from_delta.txt", arguments.paths[0]),
                                ("Delta registers to any endpoint, revision", "worst_from_delta.txt", arguments.paths[1]),
                                ("Ceiling flops to the rows, revision", "worst_from_ceiling.txt", arguments.paths[1])]:
        worst = read_worst(folder, name)
        if worst:
            print("%-42s %8.3f ns at %s" % (label, worst[1], worst[0]))
    print()

    verdict = "kept" if not short else "NOT kept"
    print("Reserve %s: the base has %.3f ns where %.3f ns is needed" % (verdict, base[base_worst][2], reserve))
    return not short


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", nargs=2, required=True, metavar=("BASE", "REVISION"),
                        help="summaries of the flat synthesis")
    parser.add_argument("--units", nargs=2, required=True, metavar=("BASE", "REVISION"),
                        help="counts by unit with every module kept")
    parser.add_argument("--alone", nargs=2, required=True, metavar=("BASE", "REVISION"),
                        help="folders of the changed modules synthesized alone")
    parser.add_argument("--alone-units", nargs="+", required=True, help="the changed modules")
    parser.add_argument("--paths", nargs=2, required=True, metavar=("BASE", "REVISION"),
                        help="folders of the path reports")
    arguments = parser.parse_args()

    cell_growth(arguments)
    return 0 if clamp_delay(arguments) else 1


if __name__ == "__main__":
    sys.exit(main())
