#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ceiling_gates.py
# Ceiling run of the patched bench on a netlist
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

RESULT_LINE = re.compile(r"^(BENCH PASS|BENCH FAIL.*|ERROR .*)$")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Run one bench run of the patched copy on a gate netlist.")
    parser.add_argument("--netlist", required=True, help="netlist in Verilog, without supply pins")
    parser.add_argument("--tree", required=True, help="patched copy, whose design.json names the bench")
    parser.add_argument("--simulator", required=True, help="script: FILE_LIST TOP LOG, four-state run")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.ref/sky130_fd_sc_hd/verilog"),
                        help="folder of the kit's cell models")
    parser.add_argument("--run", default="+test=ceiling", help="plusargs of the run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    return parser.parse_args()


# ======================================================================
# File list
# ======================================================================

def file_list(options):
    tree = Path(options.tree).resolve()
    design_path = tree / "design.json"
    if not design_path.is_file():
        raise CheckError(f"{design_path}: no design description")
    design = json.load(open(design_path))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    cases = tree / bench["data"][0]

    cells = [os.path.join(options.cells, "primitives.v"), os.path.join(options.cells, "sky130_fd_sc_hd.v")]
    models = [os.path.abspath(model) for model in options.models]
    sources = [str(tree / name) for name in bench["files"]]
    netlist = os.path.abspath(options.netlist)
    missing = [path for path in cells + models + [netlist] + sources if not os.path.isfile(path)]
    if not cases.is_dir():
        missing.append(str(cases))
    if missing:
        raise CheckError("missing: " + ", ".join(missing))
    if not re.search(r"^\s*module\s+" + re.escape(design["top"]) + r"\b", open(netlist).read(), re.M):
        raise CheckError(f"{netlist}: no module {design['top']}")

    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", bench.get("timescale") or "1ns/1ps"]
    lines += cells + models + [netlist] + sources
    lines += options.run.split() + [f"+cases={cases}", f"+period_ns={period}"]
    return lines, bench["top"]


# ======================================================================
# Run
# ======================================================================

def simulate(simulator, listing, top, log, timeout):
    try:
        process = subprocess.Popen([simulator, listing, top, log], start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise CheckError(f"simulation ran past {timeout} s")


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "bench.log"
    if log.exists():
        log.unlink()

    try:
        lines, top = file_list(options)
        listing = out / "files.f"
        listing.write_text("\n".join(lines) + "\n")
        start = time.monotonic()
        status = simulate(os.path.abspath(options.simulator), str(listing), top, str(log), options.timeout)
        seconds = time.monotonic() - start
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"ceiling gates: {error}")
        print("0 passed, 1 failed")
        return 1

    results = [line.strip() for line in open(log).read().splitlines() if RESULT_LINE.match(line.strip())] \
        if log.is_file() else []
    for line in results[:12]:
        print(line)
    verdict = results[-1] if results else "no bench result"
    passed = status == 0 and verdict == "BENCH PASS" and not any(line.startswith("ERROR") for line in results)
    print(f"Simulation: {seconds:.1f} s, exit status {status}, log {log}")
    print(f"{'PASS' if passed else 'FAIL'}  {options.run} on {options.netlist}: {verdict}")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
