#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of the layout netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

HEADER = ["chain", "position", "clock", "scan_in", "scan_out", "instance"]
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]*_\d+$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
SPARE_FLOP = re.compile(r"^\s*sky130_\w+__s?e?df[a-z]*_\d+\s+(spare_[a-z]+\d+_\d+)\s*\((.*?)\);", re.M | re.S)
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+) delay (-?\d+) output_errors (\d+) "
                        r"cell_errors (\d+) untoggled (\d+)$")
CELL_INDEX = re.compile(r"\bcell (\d+)\b")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="layout netlist in Verilog")
    parser.add_argument("--chains", required=True, help="chain record written by the scan stitch")
    parser.add_argument("--simulator", required=True, help="script: FILE_LIST TOP LOG, four-state run")
    parser.add_argument("--out", required=True, help="folder for the testbench and the log")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.ref/sky130_fd_sc_hd/verilog"),
                        help="folder of the kit's cell models")
    parser.add_argument("--harness", default=str(Path(__file__).resolve().parent.parent
                                                 / "tests/scan/scan_shift_tb.sv"))
    parser.add_argument("--plan", default="clk:8,ring_clk:1", help="chains per clock, in chain order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    return parser.parse_args()


# ======================================================================
# Chain record
# ======================================================================

def read_chains(path, plan):
    """Instances of each chain in shift order, and each chain's clock."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no chain record")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}:1: header is not {' '.join(HEADER)}")

    chains, clocks, seen = {}, {}, {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, clock, scan_in, scan_out, instance = int(fields[0]), int(fields[1]), *fields[2:]
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain}, {len(members)} expected")
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            raise CheckError(f"{path}:{number}: chain {chain} names ports {scan_in} and {scan_out}")
        if clocks.setdefault(chain, clock) != clock:
            raise CheckError(f"{path}:{number}: chain {chain} changes clock to {clock}")
        name = re.sub(r"\\(.)", r"\1", instance)
        if name in seen:
            raise CheckError(f"{path}:{number}: {name} is also at line {seen[name]}")
        seen[name] = number
        members.append(name)

    planned = [clock for clock, count in plan for _ in range(count)]
    found = [clocks.get(chain) for chain in range(max(len(planned), len(chains)))]
    if found != planned:
        raise CheckError(f"{path}: chains on clocks {found}, planned {planned}")
    return [chains[chain] for chain in range(len(planned))], planned


# ======================================================================
# Netlist
# ======================================================================

def check_netlist(path, chains):
    """Every flop of the netlist is a scan flop in exactly one chain, but
    spare flops whose output is open, which stay off the chains by design.
    Returns how many of those there are."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no netlist")
    text = open(path).read()
    if not re.search(r"^\s*module\s+sova\b", text, re.M):
        raise CheckError(f"{path}: no module sova")

    cells = {}
    for master, name in INSTANCE.findall(text):
        cells[name[1:] if name.startswith("\\") else name] = master
    unused_spares = {name for name, pins in SPARE_FLOP.findall(text) if ".Q(" not in pins}
    recorded = {name for chain in chains for name in chain}
    problems = []
    for name in sorted(recorded):
        if name not in cells:
            problems.append(f"{name} is in the record but not in the netlist")
        elif not SCAN_FLOP.search(cells[name]):
            problems.append(f"{name} is a {cells[name]}, not a scan flop")
    for name, master in sorted(cells.items()):
        if FLOP.search(master) and name not in recorded and name not in unused_spares:
            problems.append(f"{name} ({master}) is in no chain")
    if problems:
        raise CheckError(f"{path}: {len(problems)} flops do not match the record, first: " +
                         "; ".join(problems[:5]))
    return len(unused_spares - recorded)


# ======================================================================
# Testbench
# ======================================================================

def reference(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def write_map(path, chains, seed):
    """Package of chain lengths and cell positions, and the cells' Q probes."""
    cells = [(index, position, name) for index, chain in enumerate(chains) for position, name in enumerate(chain)]
    with open(path, "w") as stream:
        stream.write("// ----------------------------------------------------------------------\n"
                     f"// {os.path.basename(path)}\n"
                     "// Scan chain map, written by scan_shift.py\n"
                     "// ----------------------------------------------------------------------\n\n")
        stream.write("package scan_map_pkg;\n\n")
        stream.write(f"  localparam int CHAINS  = {len(chains)};\n")
        stream.write(f"  localparam int CELLS   = {len(cells)};\n")
        stream.write(f"  localparam int LONGEST = {max(len(chain) for chain in chains)};\n")
        stream.write(f"  localparam logic [31:0] SEED = 32'd{seed};\n\n")
        stream.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(c)) for c in chains)}}};\n\n")
        for label, column in (("CELL_CHAIN", 0), ("CELL_POSITION", 1)):
            values = [str(cell[column]) for cell in cells]
            rows = [", ".join(values[start:start + 20]) for start in range(0, len(values), 20)]
            stream.write(f"  localparam int {label} [CELLS] = '{{\n    " + ",\n    ".join(rows) + "\n  };\n\n")
        stream.write("endpackage\n\n")
        stream.write("module scan_probes (\n  output wire [scan_map_pkg::CELLS-1:0] q\n);\n\n")
        for index, (_, _, name) in enumerate(cells):
            stream.write(f"  assign q[{index}] = scan_shift_tb.dut.{reference(name)}.Q;\n")
        stream.write("\nendmodule\n")
    return [name for _, _, name in cells]


def write_file_list(path, netlist, models, cells_folder, map_file, harness):
    primitives = os.path.join(cells_folder, "primitives.v")
    library = os.path.join(cells_folder, "sky130_fd_sc_hd.v")
    for needed in [netlist, primitives, library, harness, *models]:
        if not os.path.isfile(needed):
            raise CheckError(f"{needed}: missing")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", primitives, library]
    lines += [os.path.abspath(model) for model in models]
    lines += [os.path.abspath(netlist), os.path.abspath(map_file), os.path.abspath(harness)]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ======================================================================
# Run
# ======================================================================

def simulate(simulator, file_list, log, timeout):
    start = time.monotonic()
    try:
        process = subprocess.Popen([simulator, file_list, "scan_shift_tb", log], start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise CheckError(f"simulation ran past {timeout} s")
    return status, time.monotonic() - start


def judge(log, chains, names):
    """Pass or fail of each chain, with the lines that explain it."""
    text = open(log).read() if os.path.isfile(log) else ""
    results = {}
    for line in text.splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[1:]]
    notes = []
    for line in text.splitlines():
        if line.startswith(("MISMATCH", "UNTOGGLED")):
            cell = CELL_INDEX.search(line)
            notes.append(line + (f" ({names[int(cell[1])]})" if cell else ""))
    verdicts = []
    for chain, members in enumerate(chains):
        if chain not in results:
            verdicts.append((chain, False, "no result in the log"))
            continue
        length, delay, output_errors, cell_errors, untoggled = results[chain]
        passed = length == len(members) and delay == length and output_errors == 0 \
            and cell_errors == 0 and untoggled == 0
        shown = f"pattern after {delay} shifts" if delay > 0 else "pattern never shown"
        verdicts.append((chain, passed, f"length {length}, {shown}, {output_errors} output and "
                                        f"{cell_errors} cell mismatches, {untoggled} cells not toggled"))
    return verdicts, notes, "SCAN DONE" in text


def main():
    options = arguments()
    plan = [(clock, int(count)) for clock, count in (item.split(":") for item in options.plan.split(","))]
    planned_chains = sum(count for _, count in plan)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        chains, clocks = read_chains(options.chains, plan)
        spares = check_netlist(options.netlist, chains)
        map_file = out / "scan_map.sv"
        names = write_map(map_file, chains, options.seed)
        file_list = out / "files.f"
        write_file_list(file_list, options.netlist, options.models, options.cells, map_file, options.harness)
        log = out / "scan_shift.log"
        if log.exists():
            log.unlink()
        status, seconds = simulate(os.path.abspath(options.simulator), str(file_list), str(log), options.timeout)
    except CheckError as error:
        print(f"scan shift: {error}")
        print(f"0 passed, {planned_chains} failed")
        return 1

    verdicts, notes, finished = judge(str(log), chains, names)
    for note in notes[:20]:
        print(note)
    print(f"Simulation: {seconds:.1f} s, exit status {status}, log {log}")
    print(f"Spare flops with open outputs, off the chains: {spares}")
    if not finished or status != 0:
        print("scan shift: the simulation did not finish cleanly")
        verdicts = [(chain, False, text) for chain, _, text in verdicts]
    for chain, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain} ({clocks[chain]}): {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
