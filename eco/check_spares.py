#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py
# Spare cells used by the ECO, and those left
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

from change_list import ChangeError, read_changes
from def_reader import DefError, plain, section_statements, wiring_start

SPARE = re.compile(r"^spare_(kit|reliability|coarse|ring)(\d+)_\d+$")
PREFIX = "sky130_fd_sc_hd__"
SCOPES = ["all", "reliability"]


def arguments():
    parser = argparse.ArgumentParser(description="Find the spares that the ECO uses and hold each type to half.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
    return parser.parse_args()


# ======================================================================
# Spares of a layout
# ======================================================================

class Spares:
    def __init__(self):
        self.cells = {}     # every component: (master, x, y, orientation)
        self.masters = {}   # spare or renamed spare: master
        self.pins = {}      # spare or renamed spare: {pin: net}, supplies left out


def read_component(tokens):
    place = (None, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return (tokens[2],) + place


def read_spares(path, renamed=()):
    """Spares of a layout, and the instances that renamed names, each
    under its own name."""
    if not os.path.isfile(path):
        raise DefError(f"{path}: no DEF")
    spares = Spares()
    supplies = set()
    connections = []
    wanted = set()
    seen = set()
    line = ""
    with open(path) as stream:
        for line in stream:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword == "COMPONENTS":
                for tokens in section_statements(stream, path, keyword):
                    name = plain(tokens[1])
                    spares.cells[name] = read_component(tokens)
                    if SPARE.match(name) or name in renamed:
                        spares.masters[name] = tokens[2]
                        wanted.add(tokens[1])
            elif keyword in ("NETS", "SPECIALNETS"):
                for tokens in section_statements(stream, path, keyword):
                    end = wiring_start(tokens, path)
                    rest = tokens[end:]
                    if keyword == "SPECIALNETS" or any(rest[index] == "USE" and rest[index + 1] in ("POWER", "GROUND")
                                                       for index in range(len(rest) - 1)):
                        supplies.add(tokens[1])
                    elif keyword == "NETS":
                        connections.extend((plain(tokens[index + 1]), tokens[index + 2], plain(tokens[1]))
                                           for index in range(2, end, 4) if tokens[index + 1] in wanted)
            else:
                continue
            seen.add(keyword)
        if "END DESIGN" not in line:
            raise DefError(f"{path}: ends without END DESIGN")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")

    # Supply pins are left out, because the DEF lists them on the regular
    # supply nets for some cells only.
    supplies = {plain(name) for name in supplies}
    spares.pins = {name: {} for name in spares.masters}
    for instance, pin, net in connections:
        if instance in spares.pins and net not in supplies:
            spares.pins[instance][pin] = net
    return spares


# Each state's clamp kit stands among the reliability groups and counts
# with them.
def scope_of(name):
    return "reliability" if SPARE.match(name)[1] in ("kit", "reliability") else "other"


# ======================================================================
# Report
# ======================================================================

def table(masters, used):
    """Total, used and left by master, over the block and in the
    reliability groups. Masters that no spare of which is used share one
    line."""
    counts = {scope: {"total": Counter(), "used": Counter()} for scope in SCOPES}
    for name, master in masters.items():
        for scope in ("all", scope_of(name)):
            if scope in counts:
                counts[scope]["total"][master] += 1
                counts[scope]["used"][master] += name in used

    def cells(scope, names):
        total = sum(counts[scope]["total"][master] for master in names)
        taken = sum(counts[scope]["used"][master] for master in names)
        if total == 0:
            return f"{'-':>6}{'-':>6}{'-':>6}"
        return f"{total:6d}{taken:6d}{total - taken:6d}"

    touched = sorted(master for master in counts["all"]["total"] if counts["all"]["used"][master])
    untouched = sorted(master for master in counts["all"]["total"] if not counts["all"]["used"][master])
    lines = [f"{'':<22}{'block':^18}    {'reliability groups':^18}",
             f"{'master':<22}{'total':>6}{'used':>6}{'left':>6}    {'total':>6}{'used':>6}{'left':>6}"]
    for master in touched:
        lines.append(f"{master.replace(PREFIX, ''):<22}{cells('all', [master])}    {cells('reliability', [master])}")
    if untouched:
        lines.append(f"{f'{len(untouched)} masters unused':<22}{cells('all', untouched)}    "
                     f"{cells('reliability', untouched)}")
    lines.append(f"{'all':<22}{cells('all', list(counts['all']['total']))}    "
                 f"{cells('reliability', list(counts['reliability']['total']))}")
    return lines, counts


def verdict(verdicts):
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


def first_items(items, count=5):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# ======================================================================
# Checks
# ======================================================================

def main():
    options = arguments()
    verdicts = []

    def report(name, passed, text):
        verdicts.append((name, passed, text))

    try:
        changes = read_changes(options.changes)
        base = read_spares(options.base)
        eco = read_spares(options.eco, changes.renamed)
    except (ChangeError, DefError, OSError, IndexError, ValueError, UnicodeDecodeError) as error:
        print(f"eco spares: {error}")
        return verdict([("read", False, "the spares could not be compared")])

    # Each renamed spare keeps its master and place under its new name,
    # which no cell of the base has.
    faults = []
    for name, spare in sorted(changes.renamed.items()):
        if name not in eco.cells:
            faults.append(f"{name} (renamed from {spare}) is not in the ECO")
        elif spare not in base.masters:
            faults.append(f"{name} is renamed from {spare}, which is no spare of the base")
        elif spare in eco.cells:
            faults.append(f"{spare} stays in the ECO beside its new name {name}")
        elif name in base.cells:
            faults.append(f"{name} is already a cell of the base")
        else:
            master, x, y, orientation = eco.cells[name]
            base_master, base_x, base_y, base_orientation = base.cells[spare]
            if master != base_master:
                faults.append(f"{name} is {master} in the ECO, {spare} is {base_master} in the base")
            if (x, y, orientation) != (base_x, base_y, base_orientation):
                faults.append(f"{name} stands at ({x} {y}) {orientation} in the ECO, {spare} at "
                              f"({base_x} {base_y}) {base_orientation} in the base")
    report("renamed", not faults,
           (f"{len(changes.renamed)} renamed spares keep master and place: " +
            ", ".join(f"{spare} as {name}" for name, spare in sorted(changes.renamed.items(),
                                                                     key=lambda item: item[1]))
            if changes.renamed else "no spare renamed") if not faults else first_items(faults, 3))
    mapped = {name: changes.renamed[name] for name in changes.renamed
              if name in eco.masters and changes.renamed[name] not in eco.cells}
    eco.masters = {mapped.get(name, name): master for name, master in eco.masters.items()}
    eco.pins = {mapped.get(name, name): pins for name, pins in eco.pins.items()}

    # the same spares, of the same masters, in both layouts
    faults = [f"{name} only in the ECO" for name in eco.masters if name not in base.masters]
    lost = [name for name in base.masters if name not in eco.masters]
    if lost:
        added = {cell: name for name, cell in eco.cells.items() if name not in base.cells}
        faults += [f"{name} only in the base" + (f", {added[base.cells[name]]} stands in its place"
                                                  if base.cells[name] in added else "") for name in lost]
    faults += [f"{name} is {base.masters[name]} in the base, {eco.masters[name]} in the ECO"
               for name in base.masters if name in eco.masters and base.masters[name] != eco.masters[name]]
    if not base.masters or faults:
        report("spares", False, first_items(faults, 3) if faults else f"no spare cells in {options.base}")
        return verdict(verdicts)
    groups = Counter(region for region, _ in {SPARE.match(name).group(1, 2) for name in base.masters})
    report("spares", True, f"the same {len(base.masters)} spares in both layouts, {len(mapped)} of them renamed "
                           f"({groups['kit']} kits, {groups['reliability']} reliability, {groups['coarse']} coarse and "
                           f"{groups['ring']} ring groups, ties left out)")
    if not all(passed for _, passed, _ in verdicts):
        return verdict(verdicts)

    # used: any signal pin on another net than in the base
    used = {name for name in base.masters if base.pins[name] != eco.pins[name]}
    faults = [f"{name} used but not listed" for name in used - set(changes.used)]
    faults += [f"{name} listed but not used" for name in set(changes.used) - used]
    faults += [f"{name} listed as {master}, placed as {base.masters[name]}" for name, master in changes.used.items()
               if name in base.masters and master != base.masters[name]]
    lines, counts = table(base.masters, used)
    for (scope, master), (taken, total) in sorted(changes.counts.items()):
        found = (counts[scope]["used"][master], counts[scope]["total"][master]) if scope in counts else None
        if found != (taken, total):
            faults.append(f"spares_{scope} {master}: {taken} used of {total}, found {found[0]} of {found[1]}"
                          if found else f"spares_{scope}: no such scope")
    report("change_list", not faults,
           f"the {len(used)} spares whose pins changed are the {len(changes.used)} that the change list "
           f"names, and its counts agree" if not faults else first_items(faults, 3))

    print(f"Spares used by the ECO ({options.eco})")
    for line in lines:
        print("  " + line)

    # at least half of each master left, over the block and in the groups
    for scope, label in (("all", "half_block"), ("reliability", "half_reliability")):
        short = [f"{master.replace(PREFIX, '')} {counts[scope]['used'][master]} used of {total}"
                 for master, total in sorted(counts[scope]["total"].items())
                 if 2 * (total - counts[scope]["used"][master]) < total]
        where = "over the block" if scope == "all" else "in the reliability groups"
        report(label, not short, f"every master keeps at least half its spares {where}" if not short else
               f"fewer than half left {where}: {first_items(short, 3)}")
    return verdict(verdicts)


if __name__ == "__main__":
    sys.exit(main())
