#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py
# Design description at a speed grade's core period
# ----------------------------------------------------------------------

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.source).read_text())

# The bench takes the first clock's period, and sign-off runs the
# workload at it, so the core clock moves to the grade's period.
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    raise SystemExit(f"{args.source}: no single clock on port clk")
core[0]["period_ns"] = args.period
core[0]["target_ns"] = args.period

target = pathlib.Path(args.target)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(json.dumps(design, indent=2) + "\n")
