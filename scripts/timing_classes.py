#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_classes.py
# Setup endpoints by path class at two core periods
# ----------------------------------------------------------------------

import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True, help="sign-off's sta.tsv at the longer period")
parser.add_argument("--fast", required=True, help="sign-off's sta.tsv at the shorter period")
parser.add_argument("--below", type=float, default=1.01, help="list endpoints below this slack at the longer period")
parser.add_argument("--fast-below", type=float, default=0.3, help="and those below this slack at the shorter period")
args = parser.parse_args()


def register_group(pin):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", pin.split("/")[0] if "/" in pin else pin)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def read_setup(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) < 7:
                raise SystemExit(f"{path}: unparsed slack line: {line.strip()}")
            check, _, slack, end, start = fields[2:7]
            if check not in ("setup", "output setup"):
                continue
            slacks[end] = (float(slack), start)
    if not slacks:
        raise SystemExit(f"{path}: no setup slack found")
    return slacks


slow = read_setup(args.slow)
fast = read_setup(args.fast)
if set(slow) != set(fast):
    raise SystemExit("the two runs time different endpoints")

classes = collections.defaultdict(list)
for end, (slack, start) in slow.items():
    if slack < args.below or fast[end][0] < args.fast_below:
        classes[(register_group(start), register_group(end))].append((slack, fast[end][0], end, start))

print(f"{'slack slow':>10} {'slack fast':>10} {'ends':>5}  start -> end (worst endpoint)")
for key, rows in sorted(classes.items(), key=lambda item: min(row[1] for row in item[1])):
    worst = min(rows, key=lambda row: row[1])
    print(f"{worst[0]:10.3f} {worst[1]:10.3f} {len(rows):5d}  {key[0]} -> {key[1]}  ({worst[3]} -> {worst[2]})")
