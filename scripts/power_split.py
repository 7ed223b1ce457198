#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py
# Workload power by unit and by class
# ----------------------------------------------------------------------
"""Usage: power_split.py INSTANCES.tsv FINAL.v [--macro-mw MW] [--activity ACTIVITY.tcl --period-ns NS]

Reads the sign-off command's per-instance power and the final netlist, and
prints two tables in reStructuredText: power by class and power by unit.
Flip-flops, SRAMs and clock gates carry their unit in their names. Other
logic cells are charged to the unit of the first register, SRAM or output
that they feed, found by a backward search from those sinks. With
--activity, the duty of every clock gate's enable is printed as well.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
SEQUENTIAL  = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr]|dfb|sdfb)")
CLOCK_GATE  = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
PHYSICAL    = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill|diode)|^PHY_|^TAP_|^FILLER_|^ANTENNA")
CLOCK_NAME  = re.compile(r"^(clkbuf_|clkload|cts_|delaybuf_)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|max_|load_|split|wire|remap|input|output|place|gate_|sizing|clone|buffer|dont_)")
UNIT_NAMES  = {
    "u_sample_ring": "sample ring",
    "u_survivor_store": "survivor store",
    "u_soft_store": "soft store",
}


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("u_") and "." in name:
        return head
    return None


def read_power(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: line {number} of {path} not parsed")
            rows.append((fields[0], fields[1], float(fields[5])))
    if not rows:
        sys.exit(f"power_split: {path} holds no instance")
    return rows


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, net in pin_pattern.findall(body):
            net = net.strip().lstrip("\\").strip()
            if net:
                pins[pin] = net
        cells[name] = (cell, pins)
    if len(cells) < 1000:
        sys.exit(f"power_split: only {len(cells)} cells read from {path}")
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", text, re.M))
    return cells, outputs


def attribute(cells, outputs):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    label = {}
    queue = collections.deque()
    for name, (cell, pins) in cells.items():
        unit = unit_of(name)
        if unit is None or not (SEQUENTIAL.match(cell) or cell.startswith("sky130_sram")):
            continue
        label[name] = unit
        for pin, net in pins.items():
            # scan data and enable follow the chains, not the function
            if pin in OUTPUT_PINS or pin in ("SCD", "SCE", "CLK", "clk0", "clk1"):
                continue
            queue.append((net, unit))
    for net in outputs:
        queue.append((net, "ports"))
    while queue:
        net, unit = queue.popleft()
        source = driver.get(net.split("[")[0] if net not in driver else net)
        if source is None or source in label:
            continue
        cell, pins = cells[source]
        if SEQUENTIAL.match(cell) or cell.startswith("sky130_sram"):
            continue
        label[source] = unit
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((input_net, unit))
    return label


def classify(name, cell):
    if cell.startswith("sky130_sram"):
        return "SRAM views"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(name):
        return "clock tree and gates"
    if SEQUENTIAL.match(cell):
        return "flip-flops"
    if PHYSICAL.search(cell) or PHYSICAL.search(name):
        return "fill, tap, decap and diodes"
    if "." not in name and REPAIR_NAME.match(name):
        return "repair and hold buffers"
    return "other logic"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        cells = [str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--macro-mw", type=float, default=5.0)
    parser.add_argument("--activity")
    parser.add_argument("--period-ns", type=float, default=12.12)
    args = parser.parse_args()

    rows = read_power(args.instances)
    cells, outputs = read_netlist(args.netlist)
    label = attribute(cells, outputs)

    by_class = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    sram_count = 0
    for name, cell, watts in rows:
        kind = classify(name, cell)
        milliwatts = watts * 1e3
        by_class[kind] += milliwatts
        counts[kind] += 1
        if kind == "clock tree and gates":
            unit = "clock tree"
        elif kind == "repair and hold buffers":
            unit = "top-level repair"
        else:
            unit = unit_of(name) or label.get(name, "unattributed")
        if cell.startswith("sky130_sram"):
            sram_count += 1
        by_unit[unit][kind] += milliwatts

    total = sum(by_class.values())
    order = ["SRAM views", "clock tree and gates", "flip-flops", "repair and hold buffers", "other logic",
             "fill, tap, decap and diodes"]
    class_rows = [(kind, counts[kind], f"{by_class[kind]:.2f}") for kind in order]
    class_rows.append(("block total", sum(counts.values()), f"{total:.2f}"))
    class_rows.append(("standard cells", sum(counts[k] for k in order[1:]), f"{total - by_class['SRAM views']:.2f}"))
    assumed = sram_count * args.macro_mw
    class_rows.append((f"assumed SRAM power ({sram_count} x {args.macro_mw:g} mW)", "", f"{assumed:.2f}"))
    class_rows.append(("power_mw", "", f"{total + assumed:.2f}"))
    print(table("Power by class (mW)", ["class", "instances", "mW"], class_rows))

    unit_rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        parts = by_unit[unit]
        unit_rows.append((unit.removeprefix("u_"), f"{parts['SRAM views']:.2f}", f"{parts['flip-flops']:.2f}",
                          f"{parts['other logic'] + parts['fill, tap, decap and diodes']:.2f}",
                          f"{parts['clock tree and gates'] + parts['repair and hold buffers']:.2f}",
                          f"{sum(parts.values()):.2f}"))
    print(table("Power by unit (mW)", ["unit", "SRAM", "flip-flops", "logic", "clock, repair", "total"], unit_rows))

    if args.activity:
        enables = []
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        duty = {}
        for line in open(args.activity):
            match = pattern.match(line)
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
        for name, (cell, pins) in sorted(cells.items()):
            if CLOCK_GATE.match(cell):
                net = pins.get("GATE")
                value = duty.get(f"{name}.GATE", duty.get(net))
                if value is None:
                    sys.exit(f"power_split: no activity for the enable of {name}")
                enables.append((name.removesuffix(".u_cell"), f"{100 * value:.1f}"))
        print(table("Clock gate enables, share of the workload's cycles (%)", ["gate", "enabled"], enables))


if __name__ == "__main__":
    main()
