#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_leaves.py
# Ceiling flops on the base's ring clock leaves
# ----------------------------------------------------------------------

import argparse
import re
import sys

from def_reader import DefError, plain, read_def, read_lef_pins

CEILING = re.compile(r"^u_config_ring\.chain\[(\d+)\]\$")
CEILING_BITS = [188, 189, 190, 191]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
CLOCK_MASTER = re.compile(r"__clk(buf|inv|dlybuf|dlyinv)")


def arguments():
    parser = argparse.ArgumentParser(description="Compare the clock trees of the base and the ECO layout.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--clocks", default="clk,ring_clk", help="clock ports")
    parser.add_argument("--ring-clock", default="ring_clk")
    return parser.parse_args()


def first_items(items, count=5):
    items = sorted(items)
    shown = ", ".join(items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# ======================================================================
# Clock trees
# ======================================================================

class Tree:
    def __init__(self):
        self.cells = set()
        self.nets = set()
        self.sinks = set()


def is_repeater(pins):
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def stage_output(master, pins, pin):
    """Output pin that passes the clock on from an input pin, if any."""
    if pins.get(pin) != "INPUT":
        return None
    if is_repeater(pins):
        return next(name for name, direction in pins.items() if direction == "OUTPUT")
    if pin == "CLK" and "GCLK" in pins:
        return "GCLK"
    return None


def clock_tree(design, masters, port):
    """Cells, nets and sinks reached from a clock port through repeaters and clock gates."""
    tree = Tree()
    if port not in design.port_net:
        raise DefError(f"{design.path}: no net on port {port}")
    pending = [design.port_net[port]]
    while pending:
        net = pending.pop()
        if net in tree.nets:
            continue
        tree.nets.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                continue
            if instance not in design.components:
                raise DefError(f"{design.path}: net {net} names no component {instance}")
            master = design.components[instance][0]
            pins = masters.get(master)
            if pins is None:
                raise DefError(f"{design.path}: no LEF for {master} of {instance}")
            if pins.get(pin) != "INPUT":
                continue
            output = stage_output(master, pins, pin)
            if output is None:
                tree.sinks.add((instance, pin))
                continue
            tree.cells.add(instance)
            if (instance, output) in design.pin_net:
                pending.append(design.pin_net[(instance, output)])
    return tree


def driver(design, masters, net):
    drivers = [(instance, pin) for instance, pin in design.nets[net]
               if instance != "PIN" and masters.get(design.components[instance][0], {}).get(pin) == "OUTPUT"]
    return drivers[0] if len(drivers) == 1 else None


def show(connection):
    return f"{plain(connection[0])}/{connection[1]}"


# ======================================================================
# Checks
# ======================================================================

def main():
    options = arguments()
    clocks = options.clocks.split(",")
    verdicts = []

    def report(name, passed, text):
        verdicts.append((name, passed, text))

    try:
        masters = read_lef_pins(options.lef)
        base = read_def(options.base)
        eco = read_def(options.eco)
        base_trees = {port: clock_tree(base, masters, port) for port in clocks}
        eco_trees = {port: clock_tree(eco, masters, port) for port in clocks}
    except DefError as error:
        print(f"eco leaves: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"Base {options.base}: {len(base.components)} components, {len(base.nets)} nets")
    print(f"ECO  {options.eco}: {len(eco.components)} components, {len(eco.nets)} nets")
    for port in clocks:
        print(f"  {port}: base {len(base_trees[port].cells)} tree cells, {len(base_trees[port].sinks)} sinks; "
              f"ECO {len(eco_trees[port].cells)} tree cells, {len(eco_trees[port].sinks)} sinks")

    # ceiling flops
    found = {}
    for name in eco.components:
        match = CEILING.match(plain(name))
        if match and int(match[1]) in CEILING_BITS:
            found.setdefault(int(match[1]), []).append(name)
    flops = [names[0] for bit, names in sorted(found.items()) if len(names) == 1]
    in_base = [plain(name) for name in flops if name in base.components]
    faults = [f"chain[{bit}] found {len(found.get(bit, []))} times" for bit in CEILING_BITS
              if len(found.get(bit, [])) != 1]
    faults += [f"{name} is in the base" for name in in_base]
    report("ceiling_flops", not faults,
           f"{len(flops)} flops chain[188..191], none in the base" if not faults else first_items(faults))
    if faults:
        return verdict(verdicts)

    # each flop on a leaf of the base's ring clock tree
    ring = base_trees[options.ring_clock]
    leaves = {}
    faults = []
    for flop in flops:
        net = eco.pin_net.get((flop, "CLK"))
        if net is None:
            faults.append(f"{plain(flop)}/CLK is not connected")
            continue
        if net not in base.nets:
            faults.append(f"{plain(flop)}/CLK is on {plain(net)}, a net that the base does not have")
            continue
        base_driver = driver(base, masters, net)
        eco_driver = driver(eco, masters, net)
        if base_driver is None or base_driver != eco_driver:
            faults.append(f"{plain(net)} is driven by {eco_driver and show(eco_driver)}, "
                          f"in the base by {base_driver and show(base_driver)}")
            continue
        cell = base_driver[0]
        master = base.components[cell][0]
        if cell not in ring.cells or not is_repeater(masters[master]):
            faults.append(f"{plain(net)} is driven by {plain(cell)} ({master}), "
                          f"not a buffer or inverter of the {options.ring_clock} tree")
            continue
        inner = [show(load) for load in base.nets[net]
                 if load[0] in ring.cells and masters[base.components[load[0]][0]].get(load[1]) == "INPUT"]
        if inner:
            faults.append(f"{plain(net)} is not a leaf, it drives {first_items(inner)}")
            continue
        leaves.setdefault(net, []).append(flop)
    report("leaf_nets", not faults,
           "; ".join(f"{plain(net)} driven by {plain(driver(base, masters, net)[0])} "
                     f"({base.components[driver(base, masters, net)[0]][0]}) takes "
                     f"{len(added)} ceiling flops" for net, added in sorted(leaves.items()))
           if not faults else first_items(faults, 3))

    # loads of those leaves: the ceiling flops and nothing else changed
    faults = []
    for net, added in sorted(leaves.items()):
        before = set(base.nets[net])
        after = set(eco.nets[net])
        expected = {(flop, "CLK") for flop in added}
        if after - before != expected:
            faults.append(f"{plain(net)} gains {first_items(show(load) for load in after - before)}")
        if before - after:
            faults.append(f"{plain(net)} loses {first_items(show(load) for load in before - after)}")
    report("leaf_loads", not faults and bool(leaves),
           f"{len(leaves)} leaf net(s) keep every base load and gain only the ceiling flops"
           if not faults else first_items(faults, 3))

    # clock cells: none added, moved or resized
    base_cells = set().union(*(tree.cells for tree in base_trees.values()))
    base_cells |= {name for name in base.components if CLOCK_NAME.match(name)}
    eco_cells = set().union(*(tree.cells for tree in eco_trees.values()))
    eco_cells |= {name for name in eco.components if CLOCK_NAME.match(name)}
    eco_cells |= {name for name in eco.components
                  if name not in base.components and CLOCK_MASTER.search(eco.components[name][0])}
    faults = [f"{plain(name)} added ({eco.components[name][0]})" for name in eco_cells - base_cells]
    for name in sorted(base_cells):
        if name not in eco.components:
            faults.append(f"{plain(name)} removed")
            continue
        (master, status, x, y, orientation) = base.components[name]
        (eco_master, eco_status, eco_x, eco_y, eco_orientation) = eco.components[name]
        if eco_master != master:
            faults.append(f"{plain(name)} resized from {master} to {eco_master}")
        if (x, y, orientation) != (eco_x, eco_y, eco_orientation):
            faults.append(f"{plain(name)} moved from ({x} {y}) {orientation} to ({eco_x} {eco_y}) {eco_orientation}")
    report("clock_cells", not faults,
           f"{len(base_cells)} clock tree cells keep master, place and orientation, none added"
           if not faults else first_items(faults))

    # clock nets and sinks
    faults = []
    base_nets = set().union(*(tree.nets for tree in base_trees.values()))
    eco_nets = set().union(*(tree.nets for tree in eco_trees.values()))
    for net in sorted(eco_nets ^ base_nets):
        faults.append(f"{plain(net)} {'added to' if net in eco_nets else 'taken off'} the clock trees")
    for net in sorted(base_nets & eco_nets):
        expected = set(base.nets[net]) | {(flop, "CLK") for flop in leaves.get(net, [])}
        if set(eco.nets[net]) != expected:
            faults.append(f"{plain(net)} has other connections")
    for port in clocks:
        added = eco_trees[port].sinks - base_trees[port].sinks
        lost = base_trees[port].sinks - eco_trees[port].sinks
        wanted = {(flop, "CLK") for flop in flops} if port == options.ring_clock else set()
        if added != wanted:
            faults.append(f"{port} gains sinks {first_items(show(sink) for sink in added)}")
        if lost:
            faults.append(f"{port} loses sinks {first_items(show(sink) for sink in lost)}")
    report("clock_nets", not faults,
           f"{len(base_nets)} clock nets keep their connections, {options.ring_clock} gains the "
           f"{len(flops)} ceiling flops alone" if not faults else first_items(faults))

    # The router may rip up clock wires next to the new cells. That keeps
    # cells, places and sinks, so it is reported and left to the timing.
    rerouted = {net for net in base_nets & eco_nets if base.wiring[net] != eco.wiring[net]}
    others = rerouted - set(leaves)
    print(f"NOTE  clock_wiring: {len(rerouted)} clock nets rerouted, {len(others)} of them without new sinks"
          + (": " + first_items(plain(net) for net in others) if others else ""))

    return verdict(verdicts)


def verdict(verdicts):
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
