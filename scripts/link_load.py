#!/usr/bin/env python3
# ----------------------------------------------------------------------
# link_load.py
# Output delay of a port driver against its load
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--slew", type=float, required=True, help="input transition of the driver, ns")
parser.add_argument("--load", type=float, default=0.020, help="load of the constraints, pF")
parser.add_argument("--margin", type=float, required=True, help="slack to be used up, ns")
parser.add_argument("--derate", type=float, default=1.05, help="late derate of cell delays")
parser.add_argument("--slew-limit", type=float, default=0.75, help="design transition limit, ns")
parser.add_argument("--loads", default="0.020,0.050,0.100,0.150,0.200,0.250,0.300")
args = parser.parse_args()

# ======================================================================
# Liberty tables of the cell
# ======================================================================

text = open(args.lib).read()
start = text.find('cell ("%s")' % args.cell)
if start < 0:
    sys.exit("%s: no cell %s" % (args.lib, args.cell))
end = text.find("\n    cell (", start + 1)
cell = text[start:end if end > 0 else len(text)]

numbers = lambda body: [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", body)]


def table(name):
    match = re.search(r"\b%s \(\"?\w+\"?\) \{\s*index_1\(\"([^\"]*)\"\);\s*index_2\(\"([^\"]*)\"\);\s*values\((.*?)\);" % name,
                      cell, re.S)
    if match is None:
        sys.exit("%s: no table %s" % (args.cell, name))
    slews, loads, values = numbers(match[1]), numbers(match[2]), numbers(match[3])
    if len(values) != len(slews) * len(loads):
        sys.exit("%s: table %s has %d values" % (args.cell, name, len(values)))
    return slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


def span(axis, value):
    """Segment of an index that holds value, or the end segment beyond it."""
    for index in range(len(axis) - 2):
        if value <= axis[index + 1]:
            return index
    return len(axis) - 2


def lookup(tab, slew, load):
    """Bilinear in each segment, and linear beyond the table's ends."""
    slews, loads, rows = tab
    i, j = span(slews, slew), span(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
            + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])


def solve(function, target, low, high):
    """Load at which function reaches target, by bisection."""
    if function(high) < target:
        return None
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if function(middle) < target else (low, middle)
    return (low + high) / 2


delay = {edge: table("cell_%s" % edge) for edge in ("rise", "fall")}
transition = {edge: table("%s_transition" % edge) for edge in ("rise", "fall")}
max_load = re.search(r"max_capacitance : ([\d.]+);", cell)

# ======================================================================
# Report
# ======================================================================

extra = {edge: (lambda load, edge=edge: args.derate * (lookup(delay[edge], args.slew, load)
                                                       - lookup(delay[edge], args.slew, args.load)))
         for edge in delay}
top = 10.0

print("cell %s, input transition %.3f ns, late derate %.2f" % (args.cell, args.slew, args.derate))
if max_load:
    print("max_capacitance %.4f pF" % float(max_load[1]))
for edge in ("rise", "fall"):
    slope = (extra[edge](0.2) - extra[edge](0.1)) / 0.1
    used = solve(extra[edge], args.margin, args.load, top)
    limit = solve(lambda load, edge=edge: lookup(transition[edge], args.slew, load), args.slew_limit, 0.0, top)
    print("%s: %.3f ns/pF from 0.1 to 0.2 pF, %.3f ns used up at %.4f pF, transition %.2f ns at %.4f pF"
          % (edge, slope, args.margin, used if used else float("nan"), args.slew_limit,
             limit if limit else float("nan")))

print("%-9s %-10s %-10s %-10s %-10s %-10s %-10s" % ("load_pF", "rise_ns", "fall_ns", "added_ns", "left_ns",
                                                    "rise_tr_ns", "fall_tr_ns"))
for load in [float(value) for value in args.loads.split(",")]:
    added = max(extra["rise"](load), extra["fall"](load))
    print("%-9.3f %-10.3f %-10.3f %-10.3f %-10.3f %-10.3f %-10.3f"
          % (load, lookup(delay["rise"], args.slew, load), lookup(delay["fall"], args.slew, load), added,
             args.margin - added, lookup(transition["rise"], args.slew, load),
             lookup(transition["fall"], args.slew, load)))
