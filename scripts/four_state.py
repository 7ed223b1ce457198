#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py
# Four-state reset simulation of the RTL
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

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["chan_ready", "soft_valid", "soft_last", "ring_out", "scan_out"]
OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) edges (\d+) unknown (\d+)$")


def arguments():
    parser = argparse.ArgumentParser(description="Reset the RTL from all-X and look for unknown control outputs.")
    parser.add_argument("--simulator", required=True, help="script: FILE_LIST TOP LOG, four-state run")
    parser.add_argument("--out", required=True, help="folder for file lists and logs")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.ref/sky130_fd_sc_hd/verilog"),
                        help="folder of the kit's cell models, for the clock gate")
    parser.add_argument("--harness", default=str(ROOT / "tests/four_state/four_state_tb.sv"))
    parser.add_argument("--orders", default="together,core_last", help="reset sequences to run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    return parser.parse_args()


def file_list(options):
    design = json.load(open(options.design))
    base = Path(options.design).resolve().parent
    sources = [str(base / name) for name in design["files"]]
    library = [os.path.join(options.cells, "primitives.v"), os.path.join(options.cells, "sky130_fd_sc_hd.v")]
    models = [os.path.abspath(model) for model in options.models]
    missing = [path for path in library + sources + models + [options.harness] if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    return ["-DFUNCTIONAL", "-DUNIT_DELAY=", *library, *sources, *models, os.path.abspath(options.harness)]


def simulate(simulator, files, log, timeout):
    """Exit status of the run, or None past the time limit."""
    try:
        process = subprocess.Popen([simulator, files, "four_state_tb", log], start_new_session=True)
    except OSError as error:
        print(f"four-state: cannot start the simulator: {error}")
        return 1
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return None


def judge(order, status, log):
    """One verdict for each control output and one for the run itself."""
    text = open(log).read() if os.path.isfile(log) else ""
    counts = {}
    for line in text.splitlines():
        match = OUTPUT_LINE.match(line.strip())
        if match:
            counts[match[1]] = (int(match[2]), int(match[3]))
    verdicts = []
    for name in OUTPUTS:
        if name not in counts:
            verdicts.append((f"{order} {name}", False, "no result in the log"))
            continue
        edges, unknown = counts[name]
        verdicts.append((f"{order} {name}", edges > 0 and unknown == 0,
                         f"unknown at {unknown} of {edges} clock edges"))
    if status is None:
        verdicts.append((f"{order} run", False, "ran past the time limit"))
    else:
        finished = "FOUR STATE DONE" in text
        verdicts.append((f"{order} run", status == 0 and finished,
                         f"exit status {status}, {'finished' if finished else 'did not finish'}"))
    notes = [line for line in text.splitlines()
             if line.startswith(("UNKNOWN", "FOUR STATE resets")) or "assertion" in line.lower()]
    return verdicts, notes


def main():
    options = arguments()
    orders = options.orders.split(",")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        files = file_list(options)
    except (OSError, KeyError, ValueError) as error:
        print(f"four-state: cannot build the file list: {error}")
        print(f"0 passed, {len(orders) * (len(OUTPUTS) + 1)} failed")
        return 1

    verdicts = []
    for order in orders:
        listing = out / f"{order}.f"
        listing.write_text("\n".join(files + [f"+order={order}"]) + "\n")
        log = out / f"{order}.log"
        if log.exists():
            log.unlink()
        start = time.monotonic()
        status = simulate(os.path.abspath(options.simulator), str(listing), str(log), options.timeout)
        seconds = time.monotonic() - start
        results, notes = judge(order, status, str(log))
        for note in notes[:12]:
            print(f"{order}: {note}")
        print(f"{order}: {seconds:.1f} s, log {log}")
        verdicts += results

    for item, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
