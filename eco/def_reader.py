# ----------------------------------------------------------------------
# def_reader.py
# Components and nets of a routed DEF
# ----------------------------------------------------------------------

import hashlib
import os
import re

ESCAPE = re.compile(r"\\(.)")


class DefError(Exception):
    pass


def plain(name):
    """A DEF name without its escapes."""
    return ESCAPE.sub(r"\1", name)


class Design:
    def __init__(self, path):
        self.path = path
        self.components = {}   # name: (master, status, x, y, orientation)
        self.nets = {}         # name: list of (instance, pin); ports as ("PIN", port)
        self.pin_net = {}      # (instance, pin): net
        self.port_net = {}     # port: net


# ======================================================================
# Sections
# ======================================================================

def statements(lines):
    """DEF statements of a section, one text each, until its END line."""
    parts = []
    for line in lines:
        stripped = line.strip()
        if not parts and stripped.startswith("END "):
            return
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield parts
            parts = []
    raise DefError("section ends without END")


def read_component(design, parts):
    tokens = " ".join(parts).split()
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"cannot parse component '{' '.join(tokens)[:120]}'")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            status = token
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    design.components[name] = (master, status, x, y, orientation)


def read_net(design, parts):
    tokens = parts[0].split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot parse net '{parts[0][:120]}'")
    name = tokens[1]
    connections = []
    pending = tokens[2:]
    rest = iter(parts[1:])

    # Connections may run over several lines, up to the first property.
    while pending and pending[0] == "(":
        if len(pending) < 4 or pending[3] != ")":
            raise DefError(f"net {name}: cannot parse connection {' '.join(pending[:4])}")
        instance, pin = pending[1], pending[2]
        connections.append((instance, pin))
        if instance == "PIN":
            design.port_net[pin] = name
        else:
            design.pin_net[(instance, pin)] = name
        pending = pending[4:]
        if not pending:
            pending = next(rest, "").split()
    design.nets[name] = connections


def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"{path}: no DEF")
    design = Design(path)
    seen = set()
    with open(path) as stream:
        for line in stream:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword == "COMPONENTS":
                for parts in statements(stream):
                    read_component(design, parts)
                seen.add(keyword)
            elif keyword == "NETS":
                for parts in statements(stream):
                    read_net(design, parts)
                seen.add(keyword)
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    return design


# ======================================================================
# Renamed instances
# ======================================================================

def rename_instances(design, renamed, base_names, connections=lambda net: net):
    """Gives the instances that renamed lists (ECO name: base name, both
    without escapes) their DEF names of the base, in components, nets and
    pins. base_names holds the base's DEF names. An instance is left as it
    is where its base name is missing from the base or already taken.
    Returns the DEF names that were mapped, old: new."""
    targets = set(renamed.values())
    base_raw = {plain(name): name for name in base_names if plain(name) in targets}
    mapping = {}
    for name in design.components:
        target = base_raw.get(renamed.get(plain(name)))
        if target is not None and target not in design.components:
            mapping[name] = target
    for old, new in mapping.items():
        design.components[new] = design.components.pop(old)
    touched = set()
    for (instance, pin), net in list(design.pin_net.items()):
        if instance in mapping:
            design.pin_net[(mapping[instance], pin)] = design.pin_net.pop((instance, pin))
            touched.add(net)
    for net in touched:
        items = connections(design.nets[net])
        items[:] = [(mapping.get(instance, instance), pin) for instance, pin in items]
    return mapping


# ======================================================================
# Statements and wiring
# ======================================================================

def section_statements(stream, path, section):
    """Statements of a DEF section, as token lists, until its END line."""
    tokens = []
    for line in stream:
        stripped = line.strip()
        if not tokens and stripped.startswith("END "):
            if stripped.split()[1] != section:
                raise DefError(f"{path}: {section} ends with '{stripped}'")
            return
        if not stripped:
            continue
        tokens.extend(stripped.replace(";", " ; ").split())
        if tokens[-1] == ";":
            if tokens[0] != "-" or len(tokens) < 3:
                raise DefError(f"{path}: cannot parse {section} statement '{' '.join(tokens)[:120]}'")
            yield tokens[:-1]
            tokens = []
    raise DefError(f"{path}: {section} section ends without END")


def wiring_start(tokens, path):
    """Index of the first token after a net's connections."""
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{path}: net {plain(tokens[1])}: cannot parse connection "
                           f"'{' '.join(tokens[index:index + 4])}'")
        index += 4
    return index


def read_wiring(path, keep=()):
    """Digest of each net's wiring, by (section, name) for NETS and
    SPECIALNETS: every token after the connections, properties included.
    The nets named in keep also return their tokens."""
    if not os.path.isfile(path):
        raise DefError(f"{path}: no DEF")
    digests, kept = {}, {}
    seen = set()
    line = ""
    with open(path) as stream:
        for line in stream:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword not in ("NETS", "SPECIALNETS"):
                continue
            for tokens in section_statements(stream, path, keyword):
                key = (keyword, tokens[1])
                if key in digests:
                    raise DefError(f"{path}: {keyword} holds {plain(tokens[1])} twice")
                wiring = tokens[wiring_start(tokens, path):]
                digests[key] = hashlib.sha1(" ".join(wiring).encode()).digest()
                if key in keep:
                    kept[key] = wiring
            seen.add(keyword)
        if "END DESIGN" not in line:
            raise DefError(f"{path}: ends without END DESIGN")
    if "NETS" not in seen:
        raise DefError(f"{path}: no NETS section")
    return digests, kept


# ======================================================================
# Library pins
# ======================================================================

def read_lef_pins(paths):
    """Direction of every signal pin of every macro in the LEFs."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"{path}: no LEF")
        macro, pin, direction, use = None, None, None, None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro = tokens[1]
                masters.setdefault(macro, {})
            elif tokens[0] == "PIN" and macro and len(tokens) > 1:
                pin, direction, use = tokens[1], None, "SIGNAL"
            elif tokens[0] == "DIRECTION" and pin:
                direction = tokens[1]
            elif tokens[0] == "USE" and pin:
                use = tokens[1]
            elif tokens[0] == "END" and len(tokens) > 1:
                if pin and tokens[1] == pin:
                    if use not in ("POWER", "GROUND") and direction:
                        masters[macro][pin] = direction
                    pin = None
                elif macro and tokens[1] == macro:
                    macro = None
    if not masters:
        raise DefError("no macros in " + " ".join(paths))
    return masters
