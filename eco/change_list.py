# ----------------------------------------------------------------------
# change_list.py
# Change list written by the layout ECO
# ----------------------------------------------------------------------

import os
import re

HEADER = ["kind", "name", "master", "x_um", "y_um", "note"]
KINDS = {"used", "renamed", "rerouted", "antenna", "spares_all", "spares_reliability"}
CEILING_NOTE = re.compile(r"^ceiling flop chain\[(\d+)\]")
RENAMED_NOTE = re.compile(r"^spare (\S+)$")
COUNT_NOTE = re.compile(r"^(\d+) used of (\d+)$")
ESCAPE = re.compile(r"\\(.)")


class ChangeError(Exception):
    pass


class Changes:
    def __init__(self, path):
        self.path = path
        self.used = {}        # spare: master
        self.renamed = {}     # ECO name: spare
        self.rerouted = set()
        self.antenna = {}     # net: pins and cure
        self.counts = {}      # (scope, master): (used, total)
        self.ceiling = {}     # ring bit: spare

    def base_name(self, name):
        """Name in the base of an ECO instance, given without escapes."""
        return self.renamed.get(name, name)

    def eco_name(self, spare):
        """Name in the ECO of a spare of the base."""
        return next((name for name, base in self.renamed.items() if base == spare), spare)


def read_changes(path):
    """Spares used and renamed, nets rerouted, antenna cures and the
    stage's own spare counts. Names are given without their escapes."""
    if not os.path.isfile(path):
        raise ChangeError(f"{path}: no change list")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ChangeError(f"{path}:1: header is not {' '.join(HEADER)}")
    changes = Changes(path)
    renames = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] not in KINDS:
            raise ChangeError(f"{path}:{number}: cannot parse '{line[:120]}'")
        kind, name, master, note = fields[0], ESCAPE.sub(r"\1", fields[1]), fields[2], fields[5]
        if kind == "used":
            if name in changes.used:
                raise ChangeError(f"{path}:{number}: {name} is used twice")
            changes.used[name] = master
            match = CEILING_NOTE.match(note)
            if match:
                if int(match[1]) in changes.ceiling:
                    raise ChangeError(f"{path}:{number}: a second ceiling flop chain[{match[1]}]")
                changes.ceiling[int(match[1])] = name
        elif kind == "renamed":
            match = RENAMED_NOTE.match(note)
            if not match:
                raise ChangeError(f"{path}:{number}: cannot parse rename note '{note[:80]}', "
                                  f"'spare NAME' expected")
            renames.append((number, name, ESCAPE.sub(r"\1", match[1])))
        elif kind == "rerouted":
            changes.rerouted.add(name)
        elif kind == "antenna":
            if name not in changes.rerouted:
                raise ChangeError(f"{path}:{number}: antenna cure on {name}, which is not a rerouted net")
            changes.antenna[name] = note
        else:
            match = COUNT_NOTE.match(note)
            if not match:
                raise ChangeError(f"{path}:{number}: cannot parse count '{note}'")
            changes.counts[(kind.split("_", 1)[1], master)] = (int(match[1]), int(match[2]))

    # A rename may stand ahead of its spare's used row.
    for number, name, spare in renames:
        if spare not in changes.used:
            raise ChangeError(f"{path}:{number}: {name} is renamed from {spare}, which is not a used spare")
        if spare in changes.renamed.values():
            raise ChangeError(f"{path}:{number}: {spare} is renamed twice")
        if name in changes.renamed or name in changes.used:
            raise ChangeError(f"{path}:{number}: {name} is named twice")
        changes.renamed[name] = spare
    return changes
