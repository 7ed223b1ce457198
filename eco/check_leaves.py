#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_leaves.py
# Ceiling flops on the ring clock's leaves, and clock trees as in the base
# ----------------------------------------------------------------------

import argparse
import re
import sys

from change_list import ChangeError, read_changes
from def_reader import DefError, plain, read_def, read_lef_pins, rename_instances

SPARE = re.compile(r"^spare_ring\d+_\d+$")
RING_FIELD = "u_config_ring.chain[{}]$"
CEILING_BITS = [188, 189, 190, 191]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
CLOCK_MASTER = re.compile(r"__clk(buf|inv|dlybuf|dlyinv)")


def arguments():
    parser = argparse.ArgumentParser(description="Compare the clock trees of the base and the ECO layout.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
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
        changes = read_changes(options.changes)
        masters = read_lef_pins(options.lef)
        base = read_def(options.base)
        eco = read_def(options.eco)
        renamed = rename_instances(eco, changes.renamed, base.components)
        base_trees = {port: clock_tree(base, masters, port) for port in clocks}
        eco_trees = {port: clock_tree(eco, masters, port) for port in clocks}
    except (ChangeError, DefError, OSError) as error:
        print(f"eco leaves: {error}")
        print("FAIL  read: the layouts could not be compared")
        print("0 passed, 1 failed")
        return 1
    print(f"Base {options.base}: {len(base.components)} components, {len(base.nets)} nets")
    print(f"ECO  {options.eco}: {len(eco.components)} components, {len(eco.nets)} nets")
    for port in clocks:
        print(f"  {port}: base {len(base_trees[port].cells)} tree cells, {len(base_trees[port].sinks)} sinks; "
              f"ECO {len(eco_trees[port].cells)} tree cells, {len(eco_trees[port].sinks)} sinks")

    # The ceiling flops are the spares that the change list names, renamed
    # to their ring fields. From here on the ECO's instances carry their
    # base names.
    names = {plain(name): name for name in eco.components}
    mapped = {plain(new): plain(old) for old, new in renamed.items()}
    spares = [changes.ceiling.get(bit) for bit in CEILING_BITS]
    flops = [names.get(spare) for spare in spares]
    fields = [changes.eco_name(spare) for spare in spares]
    faults = []
    for bit, spare, field, flop in zip(CEILING_BITS, spares, fields, flops):
        if spare is None:
            faults.append(f"no ceiling flop chain[{bit}] in the change list")
        elif field == spare:
            faults.append(f"chain[{bit}] {spare} is not renamed in the change list")
        elif not field.startswith(RING_FIELD.format(bit)):
            faults.append(f"chain[{bit}] {spare} is renamed to {field}")
        elif flop is None or mapped.get(plain(flop)) != field:
            faults.append(f"chain[{bit}] {field} is not in the ECO in place of {spare}")
        elif flop not in base.components or not SPARE.match(plain(flop)) \
                or base.components[flop][0] != eco.components[flop][0]:
            faults.append(f"chain[{bit}] is {plain(flop)}, not a ring-type spare of the base")
    report("ceiling_flops", not faults,
           "chain[191..188] are " + ", ".join(f"{field} ({plain(flop)})" for field, flop
                                              in reversed(list(zip(fields, flops)))) + ", spares of the base"
           if not faults else first_items(faults))
    if faults:
        return verdict(verdicts)

    # each on a leaf of the ring clock's tree where the tree's build put it,
    # the same net in the base and in the ECO. The tree clusters and
    # balances the ring's spare flops like its registers, so a ceiling
    # flop need not share the leaf of chain[187]; its hold into
    # chain[187] is timed by sign-off.
    ring = base_trees[options.ring_clock]
    leaves = []
    faults = []
    for bit, flop in zip(CEILING_BITS, flops):
        leaf = base.pin_net.get((flop, "CLK"))
        base_driver = driver(base, masters, leaf) if leaf in base.nets else None
        if eco.pin_net.get((flop, "CLK")) != leaf:
            faults.append(f"chain[{bit}] {plain(flop)}/CLK is on {eco.pin_net.get((flop, 'CLK'))} in the ECO, "
                          f"{leaf} in the base")
        elif base_driver is None or base_driver[0] not in ring.cells \
                or not is_repeater(masters[base.components[base_driver[0]][0]]):
            faults.append(f"chain[{bit}] {plain(flop)}/CLK is on {leaf}, not a net driven by a buffer or "
                          f"inverter of the {options.ring_clock} tree")
        elif any(load[0] in ring.cells and masters[base.components[load[0]][0]].get(load[1]) == "INPUT"
                 for load in base.nets[leaf]):
            faults.append(f"{plain(leaf)} drives the {options.ring_clock} tree on, it is no leaf")
        else:
            leaves.append(f"chain[{bit}] on {plain(leaf)}")
    report("leaf_net", not faults,
           f"the ceiling flops are sinks of {options.ring_clock} leaves as built in the base, in both layouts: "
           + ", ".join(leaves) if not faults else first_items(faults, 3))

    # clock nets and their loads as in the base
    faults = []
    base_nets = set().union(*(tree.nets for tree in base_trees.values()))
    eco_nets = set().union(*(tree.nets for tree in eco_trees.values()))
    for net in sorted(eco_nets ^ base_nets):
        faults.append(f"{plain(net)} {'added to' if net in eco_nets else 'taken off'} the clock trees")
    for net in sorted(base_nets & eco_nets):
        before, after = set(base.nets[net]), set(eco.nets[net])
        if after - before:
            faults.append(f"{plain(net)} gains {first_items(show(load) for load in after - before)}")
        if before - after:
            faults.append(f"{plain(net)} loses {first_items(show(load) for load in before - after)}")
    for port in clocks:
        if eco_trees[port].sinks != base_trees[port].sinks:
            faults.append(f"{port} sinks differ")
    sinks = sum(len(tree.sinks) for tree in base_trees.values())
    report("clock_loads", not faults,
           f"{len(base_nets)} clock nets keep exactly their base loads, {sinks} sinks in all"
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
    return verdict(verdicts)


def verdict(verdicts):
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
