#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_wires.py
# Clock net wiring of the ECO against the base
# ----------------------------------------------------------------------

import argparse
import os
import sys
from collections import Counter

from change_list import ChangeError, read_changes
from def_reader import DefError, plain, rename_instances, section_statements as statements

WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PROPERTIES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
              "FREQUENCY", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CEILING_BITS = [188, 189, 190, 191]


def arguments():
    parser = argparse.ArgumentParser(description="Compare the wiring of every clock net of the ECO with the base.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
    parser.add_argument("--clocks", default="clk,ring_clk", help="clock ports")
    parser.add_argument("--ring-clock", default="ring_clk", help="clock of the ring's leaves")
    parser.add_argument("--ring-head", default="u_config_ring.chain[187]", help="flop at the ring's head")
    return parser.parse_args()


def first_items(items, count=5):
    items = sorted(items)
    shown = ", ".join(items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# ======================================================================
# Library
# ======================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.pins = {}   # name: Pin


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []   # (layer, x0, y0, x1, y1) in microns


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"{path}: no LEF")
        macro, pin, pin_name, layer, in_port = None, None, None, None, False
        for line in open(path):
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "MACRO" and len(tokens) > 1:
                macro = macros.setdefault(tokens[1], Macro(tokens[1]))
            elif macro is None:
                continue
            elif keyword == "CLASS" and pin is None and len(tokens) > 1:
                macro.block = tokens[1] == "BLOCK"
            elif keyword == "SIZE" and pin is None and len(tokens) > 3:
                macro.width, macro.height = float(tokens[1]), float(tokens[3])
            elif keyword == "PIN" and len(tokens) > 1:
                pin_name, pin = tokens[1], Pin()
            elif pin is not None and keyword == "DIRECTION":
                pin.direction = tokens[1]
            elif pin is not None and keyword == "USE":
                pin.use = tokens[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif pin is not None and in_port and keyword == "LAYER":
                layer = tokens[1]
            elif pin is not None and in_port and keyword == "RECT":
                x0, y0, x1, y1 = (float(value) for value in tokens[1:5])
                pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END":
                if in_port and len(tokens) == 1:
                    in_port = False
                elif pin is not None and len(tokens) > 1 and tokens[1] == pin_name:
                    if pin.use not in ("POWER", "GROUND") and pin.direction:
                        macro.pins[pin_name] = pin
                    pin, pin_name = None, None
                elif pin is None and len(tokens) > 1 and tokens[1] == macro.name:
                    macro = None
    if not macros:
        raise DefError("no macros in " + " ".join(paths))
    return macros


# ======================================================================
# DEF
# ======================================================================

class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []   # (instance, pin); ports as ("PIN", port)
        self.properties = {}    # USE, NONDEFAULTRULE and the like
        self.routing = []       # token list of the wiring, parsed on demand


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.vias = {}         # name: definition text
        self.rules = {}        # non-default rule name: definition text
        self.components = {}   # name: (master, x, y, orientation)
        self.nets = {}         # name: Net
        self.pin_net = {}      # (instance, pin): net
        self.port_net = {}     # port: net


def read_component(design, tokens):
    if len(tokens) < 3:
        raise DefError(f"{design.path}: cannot parse component '{' '.join(tokens)[:120]}'")
    place = (None, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    design.components[tokens[1]] = (tokens[2],) + place


def read_net(design, tokens):
    if len(tokens) < 2:
        raise DefError(f"{design.path}: cannot parse net '{' '.join(tokens)[:120]}'")
    net = Net(tokens[1])
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{design.path}: net {net.name}: cannot parse connection "
                           f"'{' '.join(tokens[index:index + 4])}'")
        instance, pin = tokens[index + 1], tokens[index + 2]
        net.connections.append((instance, pin))
        if instance == "PIN":
            design.port_net[pin] = net.name
        else:
            design.pin_net[(instance, pin)] = net.name
        index += 4

    # Properties and wiring may come in any order, each behind a plus.
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{design.path}: net {net.name}: cannot parse '{' '.join(tokens[index:index + 6])}'")
        keyword = tokens[index + 1]
        end = index + 2
        if keyword in WIRE_STATUS:
            while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                             and tokens[end + 1] not in WIRE_STATUS):
                end += 1
            net.routing.extend(tokens[index + 1:end])
        else:
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            net.properties[keyword] = " ".join(tokens[index + 2:end])
        index = end
    design.nets[net.name] = net


def read_definitions(design, stream, section, target):
    for tokens in statements(stream, design.path, section):
        target[tokens[1]] = " ".join(tokens[2:])


def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"{path}: no DEF")
    design = Design(path)
    seen = set()
    line = ""
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "UNITS" and len(tokens) >= 4:
                design.units = int(tokens[3])
            elif keyword == "VIAS":
                read_definitions(design, stream, keyword, design.vias)
            elif keyword == "NONDEFAULTRULES":
                read_definitions(design, stream, keyword, design.rules)
            elif keyword == "COMPONENTS":
                for statement in statements(stream, path, keyword):
                    read_component(design, statement)
            elif keyword == "NETS":
                for statement in statements(stream, path, keyword):
                    read_net(design, statement)
            else:
                continue
            seen.add(keyword)
        if "END DESIGN" not in line:
            raise DefError(f"{path}: ends without END DESIGN")
    for section in ("UNITS", "COMPONENTS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    return design


# ======================================================================
# Wiring
# ======================================================================

def number(token, previous, net, design):
    if token == "*":
        if previous is None:
            raise DefError(f"{design.path}: net {net}: '*' without a point before it")
        return previous
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{design.path}: net {net}: '{token}' is not a coordinate")


def wiring(design, net):
    """Wire segments, vias, patches and points of a net, each a tuple that
    carries its status, layer, taper rule, style and mask."""
    unknown = set(design.nets[net].properties) - PROPERTIES
    if unknown:
        raise DefError(f"{design.path}: net {plain(net)}: cannot compare {', '.join(sorted(unknown))}")
    tokens = design.nets[net].routing
    shapes = []
    index = 0

    def fail(text):
        raise DefError(f"{design.path}: net {plain(net)}: {text} at '{' '.join(tokens[index:index + 8])}'")

    status = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in WIRE_STATUS:
            status = token
        elif token != "NEW":
            fail("unexpected token")
        index += 1
        if status is None or index >= len(tokens):
            fail("path without a status or a layer")
        layer = tokens[index]
        index += 1
        taper = "net rule"
        style = None
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                taper = "default"
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = "rule " + tokens[index + 1]
                index += 2
            else:
                style = tokens[index + 1]
                index += 2
        point = None
        mask = None
        points = 0
        first_shape = len(shapes)
        while index < len(tokens) and tokens[index] not in ("NEW", "+") and tokens[index] not in WIRE_STATUS:
            token = tokens[index]
            if token == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if token == "(":
                end = next((at for at in (index + 3, index + 4) if at < len(tokens) and tokens[at] == ")"), None)
                if end is None:
                    fail("cannot parse point")
                x = number(tokens[index + 1], point and point[0], net, design)
                y = number(tokens[index + 2], point and point[1], net, design)
                extension = tokens[index + 3] if end - index == 4 else None
                new_point = (x, y, extension)
                if point is not None:
                    ends = sorted([point, new_point], key=lambda item: (item[0], item[1], str(item[2])))
                    shapes.append(("wire", status, layer, taper, style, mask, ends[0], ends[1]))
                point = new_point
                points += 1
                mask = None
                index = end + 1
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail("cannot parse RECT")
                deltas = [int(value) for value in tokens[index + 2:index + 6]]
                shapes.append(("patch", status, layer, taper, style, mask, point[0] + deltas[0],
                               point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3]))
                mask = None
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    fail("cannot parse VIRTUAL")
                x = number(tokens[index + 2], point and point[0], net, design)
                y = number(tokens[index + 3], point and point[1], net, design)
                point = (x, y, None)
                shapes.append(("virtual", status, layer, x, y))
                index += 5
            else:
                if point is None:
                    fail("via without a point")
                orient = None
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                shapes.append(("via", status, layer, token, orient, mask, point[0], point[1]))
                mask = None
                index += 2 if orient else 1
        if points == 1 and len(shapes) == first_shape:
            shapes.append(("point", status, layer, taper, style, point))
    return Counter(shapes)


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        (x0, y0, _), (x1, y1, _) = shape[6], shape[7]
        return f"{shape[2]} ({x0} {y0}) ({x1} {y1}){'' if shape[3] == 'net rule' else ' taper ' + shape[3]}"
    if kind == "via":
        return f"{shape[3]} at ({shape[6]} {shape[7]})"
    if kind == "patch":
        return f"{shape[2]} patch ({shape[6]} {shape[7]} {shape[8]} {shape[9]})"
    return f"{kind} {shape[2:]}"


# ======================================================================
# Clock nets
# ======================================================================

class Clocks:
    def __init__(self):
        self.nets = set()      # traced from the clock ports
        self.ports = {}        # net: clock port it is traced from
        self.sinks = Counter()
        self.others = []       # sinks on pins that are no clock pins


def clock_output(macro, pin):
    """Output that passes the clock on from an input pin, if any."""
    inputs = [name for name, item in macro.pins.items() if item.direction == "INPUT"]
    outputs = [name for name, item in macro.pins.items() if item.direction == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    if macro.pins[pin].use == "CLOCK" and "GCLK" in outputs:
        return "GCLK"
    return None


def trace(design, macros, ports):
    clocks = Clocks()
    for port in ports:
        if port not in design.port_net:
            raise DefError(f"{design.path}: no net on port {port}")
        pending = [design.port_net[port]]
        while pending:
            net = pending.pop()
            if net in clocks.nets:
                continue
            clocks.nets.add(net)
            clocks.ports[net] = port
            for instance, pin in design.nets[net].connections:
                if instance == "PIN":
                    continue
                if instance not in design.components:
                    raise DefError(f"{design.path}: net {plain(net)} names no component {plain(instance)}")
                master = macros.get(design.components[instance][0])
                if master is None:
                    raise DefError(f"{design.path}: no LEF for {design.components[instance][0]}")
                if pin not in master.pins or master.pins[pin].direction != "INPUT":
                    continue
                output = clock_output(master, pin)
                if output is None:
                    if master.pins[pin].use == "CLOCK":
                        clocks.sinks["clock pins of cells"] += 1
                    elif master.block and "clk" in pin.lower():
                        clocks.sinks["clock pins of macros"] += 1
                    elif pin == "DIODE" and all(item.direction != "OUTPUT" for item in master.pins.values()):
                        clocks.sinks["antenna diodes"] += 1
                    else:
                        clocks.others.append(f"{plain(instance)}/{pin}")
                    continue
                if (instance, output) in design.pin_net:
                    pending.append(design.pin_net[(instance, output)])
    return clocks


def marked(design):
    return {name for name, net in design.nets.items() if net.properties.get("USE") == "CLOCK"}


# ======================================================================
# Pins reached by a leaf's new wiring
# ======================================================================

def pin_boxes(design, macros, instance, pin):
    master_name, x, y, orientation = design.components[instance]
    master = macros[master_name]
    scale = design.units
    width, height = master.width * scale, master.height * scale
    boxes = []
    for layer, x0, y0, x1, y1 in master.pins[pin].shapes:
        x0, y0, x1, y1 = x0 * scale, y0 * scale, x1 * scale, y1 * scale
        if orientation in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orientation in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        if orientation not in ("N", "S", "FN", "FS"):
            raise DefError(f"{design.path}: {plain(instance)} stands in orientation {orientation}")
        boxes.append((layer, x + x0, y + y0, x + x1, y + y1))
    return boxes


def reaches(shapes, boxes):
    for layer, x0, y0, x1, y1 in boxes:
        for shape in shapes:
            if shape[2] != layer:
                continue
            if shape[0] == "wire":
                (ax, ay, _), (bx, by, _) = shape[6], shape[7]
                if min(ax, bx) <= x1 and max(ax, bx) >= x0 and min(ay, by) <= y1 and max(ay, by) >= y0:
                    return True
            elif shape[0] == "via" and x0 <= shape[6] <= x1 and y0 <= shape[7] <= y1:
                return True
    return False


# ======================================================================
# Checks
# ======================================================================

def compare(options):
    ports = options.clocks.split(",")
    verdicts = []

    def report(name, passed, text):
        verdicts.append((name, passed, text))

    changes = read_changes(options.changes)
    macros = read_lef(options.lef)
    base = read_def(options.base)
    eco = read_def(options.eco)
    rename_instances(eco, changes.renamed, base.components, lambda net: net.connections)
    if base.units != eco.units:
        raise DefError(f"{options.eco}: {eco.units} units a micron, the base has {base.units}")
    traced = {"base": trace(base, macros, ports), "eco": trace(eco, macros, ports)}
    nets = {"base": marked(base) | traced["base"].nets, "eco": marked(eco) | traced["eco"].nets}
    base_wiring = {net: wiring(base, net) for net in nets["base"]}
    eco_wiring = {net: wiring(eco, net) for net in nets["eco"]}

    for key, label, design, wires in (("base", "Base", base, base_wiring), ("eco", "ECO ", eco, eco_wiring)):
        count = Counter(shape[0] for shapes in wires.values() for shape in shapes.elements())
        print(f"{label} {design.path}: {len(nets[key])} clock nets ({len(marked(design))} with USE CLOCK, "
              f"{len(traced[key].nets)} traced from {', '.join(ports)}), {count['wire']} wire segments, "
              f"{count['via']} vias")
        print("     sinks: " + ", ".join(f"{value} {name}" for name, value in sorted(traced[key].sinks.items()))
              + f", {len(traced[key].others)} other pins")

    # the trace and the marks agree, and every sink is a clock pin
    faults = []
    for key, design in (("base", base), ("eco", eco)):
        unmarked = traced[key].nets - marked(design)
        untraced = marked(design) - traced[key].nets
        if unmarked:
            faults.append(f"{key}: {first_items(plain(net) for net in unmarked)} traced but not marked as clock")
        if untraced:
            faults.append(f"{key}: {first_items(plain(net) for net in untraced)} marked as clock but not traced")
        if traced[key].others:
            faults.append(f"{key}: clock reaches {first_items(traced[key].others)}")
    report("clock_trace", not faults,
           f"every net from {', '.join(ports)} through buffers, inverters and clock gates to clock pins is "
           f"marked as clock, and no other net is" if not faults else "; ".join(faults))

    # the same clock nets
    appeared = nets["eco"] - nets["base"]
    vanished = nets["base"] - nets["eco"]
    faults = [f"{plain(net)} appears" for net in appeared] + [f"{plain(net)} disappears" for net in vanished]
    report("clock_nets", not faults,
           f"the same {len(nets['base'])} clock nets in both layouts" if not faults else first_items(faults))

    # wiring, rules and vias of every common clock net
    changed = {}
    for net in sorted(nets["base"] & nets["eco"]):
        faults = []
        base_rule = base.nets[net].properties.get("NONDEFAULTRULE")
        eco_rule = eco.nets[net].properties.get("NONDEFAULTRULE")
        if base_rule != eco_rule:
            faults.append(f"rule {base_rule} becomes {eco_rule}")
        elif base_rule and base.rules.get(base_rule) != eco.rules.get(eco_rule):
            faults.append(f"rule {base_rule} is defined otherwise")
        for name in {shape[3] for shape in base_wiring[net] | eco_wiring[net] if shape[0] == "via"}:
            if base.vias.get(name) != eco.vias.get(name):
                faults.append(f"via {name} is defined otherwise")
        lost = base_wiring[net] - eco_wiring[net]
        gained = eco_wiring[net] - base_wiring[net]
        if lost or gained:
            faults.append(f"{sum(lost.values())} shapes lost ({first_items((describe(s) for s in lost), 2)}), "
                          f"{sum(gained.values())} gained ({first_items((describe(s) for s in gained), 2)})")
        if faults:
            changed[net] = faults

    # The ring clock leaves of the ring's head and of the ceiling flops may
    # gain sinks, each reached by its new wires, and keep their base sinks.
    # Such a leaf alone may be routed again. Renamed spares carry their base names
    # here, so a rename that the change list lacks shows as a lost sink.
    found = {options.ring_head: [name for name in eco.components if plain(name).startswith(options.ring_head + "$")]}
    faults = []
    for bit in CEILING_BITS:
        spare = changes.ceiling.get(bit)
        if spare is None:
            faults.append(f"no ceiling flop chain[{bit}] in the change list")
        else:
            found[f"chain[{bit}] ({spare})"] = [name for name in eco.components if plain(name) == spare]
    leaves = {}
    for head, names in found.items():
        leaf = eco.pin_net.get((names[0], "CLK")) if len(names) == 1 else None
        if leaf is None or leaf not in nets["base"] & nets["eco"] or traced["eco"].ports.get(leaf) != options.ring_clock:
            faults.append(f"{len(names)} flops {head}, none on a {options.ring_clock} net of both layouts")
        elif leaf not in leaves:
            before = set(base.nets[leaf].connections)
            after = set(eco.nets[leaf].connections)
            if before - after:
                lost = (f"{plain(instance)}/{pin}" for instance, pin in before - after)
                faults.append(f"{plain(leaf)} loses {first_items(lost)}")
            leaves[leaf] = sorted(after - before)
    for net, added in leaves.items():
        unreached = [f"{plain(instance)}/{pin}" for instance, pin in added
                     if not reaches(eco_wiring[net], pin_boxes(eco, macros, instance, pin))]
        if unreached:
            faults.append(f"{plain(net)} has no wire to {first_items(unreached)}")
    gained = sum(len(added) for added in leaves.values())
    if faults:
        text = "; ".join(faults)
    else:
        text = (f"{len(leaves)} {options.ring_clock} leaves of the ring's head and the ceiling flops "
                f"({first_items(plain(net) for net in leaves)}) keep their base sinks and gain {gained}")
    report("ring_leaf", not faults, text)

    # Only a leaf that gains sinks may be routed again.
    rerouted = {net for net, added in leaves.items() if added}
    others = {net: faults for net, faults in changed.items() if net not in rerouted}
    kept = nets["base"] & nets["eco"] - rerouted
    segments = sum(shape[0] == "wire" for net in kept for shape in base_wiring[net].elements())
    vias = sum(shape[0] == "via" for net in kept for shape in base_wiring[net].elements())
    report("clock_wiring", not others,
           f"{len(kept)} clock nets keep all {segments} wire segments and {vias} vias of the base, "
           f"with their widths and rules" if not others else
           f"{len(others)} clock nets changed: " + "; ".join(f"{plain(net)}: {', '.join(faults)}"
                                                            for net, faults in sorted(others.items())[:3]))
    return verdict(verdicts)


def main():
    options = arguments()
    try:
        return compare(options)
    except (ChangeError, DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco clock wires: {error}")
        print("FAIL  read: the layouts could not be compared")
        print("0 passed, 1 failed")
        return 1


def verdict(verdicts):
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
