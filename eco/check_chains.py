#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_chains.py
# ECO chain record against the base's
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

from change_list import ChangeError, read_changes

HEADER = ["chain", "position", "clock", "scan_in", "scan_out", "instance"]
HEAD = "u_config_ring.chain[187]$"
RING_FIELD = "u_config_ring.chain[{}]$"
SPARE = re.compile(r"^spare_ring\d+_\d+$")
CEILING_BITS = [191, 190, 189, 188]


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="The ECO's chains are the base's, with the ceiling flops added.")
    parser.add_argument("--base", required=True, help="chain record of the base")
    parser.add_argument("--eco", required=True, help="chain record of the ECO")
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
    parser.add_argument("--ring-clock", default="ring_clk")
    return parser.parse_args()


def read_record(path):
    """Members of each chain in shift order, and each chain's clock."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no chain record")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}:1: header is not {' '.join(HEADER)}")
    chains, clocks = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain}, {len(members)} expected")
        if clocks.setdefault(chain, fields[2]) != fields[2]:
            raise CheckError(f"{path}:{number}: chain {chain} changes clock to {fields[2]}")
        members.append(re.sub(r"\\(.)", r"\1", fields[5]))
    return chains, clocks


def main():
    options = arguments()
    try:
        base, base_clocks = read_record(options.base)
        eco, eco_clocks = read_record(options.eco)
        changes = read_changes(options.changes)
    except (CheckError, ChangeError, OSError) as error:
        print(f"eco chains: {error}")
        print("FAIL  read: the records could not be compared")
        print("0 passed, 1 failed")
        return 1

    verdicts = []
    same_set = sorted(base) == sorted(eco) and base_clocks == eco_clocks
    verdicts.append(("chains", same_set,
                     f"{len(eco)} chains on the base's clocks" if same_set else
                     f"base chains {sorted(base_clocks.items())}, ECO chains {sorted(eco_clocks.items())}"))

    # every chain but the ring clock's unchanged
    changed = [chain for chain in sorted(set(base) & set(eco))
               if base_clocks[chain] != options.ring_clock and base[chain] != eco[chain]]
    verdicts.append(("other_chains", not changed,
                     "every chain on another clock is the base's" if not changed else
                     "changed: " + ", ".join(f"chain {chain}" for chain in changed)))

    # The ring chain is the base's with the four ceiling flops directly
    # ahead of chain[187], chain[191] first. They are the ring-type spares
    # that the change list names, under the ring fields' names that it
    # renames them to, and no base chain holds them.
    ring = [chain for chain, clock in base_clocks.items() if clock == options.ring_clock]
    if len(ring) != 1 or ring[0] not in eco:
        verdicts.append(("ring_chain", False, f"{len(ring)} chains on {options.ring_clock} in the base"))
    else:
        chain = ring[0]
        recorded = {name for members in base.values() for name in members}
        added = [name for name in eco[chain] if name not in recorded]
        kept = [name for name in eco[chain] if name in recorded]
        spares = [changes.ceiling.get(bit) for bit in CEILING_BITS]
        named = [changes.eco_name(spare) for spare in spares]
        heads = [index for index, name in enumerate(eco[chain]) if name.startswith(HEAD)]
        faults = []
        if None in spares:
            faults.append("the change list names " + ", ".join(f"chain[{bit}] {name}" for bit, name in
                                                               zip(CEILING_BITS, spares)))
        faults += [f"chain[{bit}] {spare} is not renamed in the change list"
                   for bit, spare, name in zip(CEILING_BITS, spares, named) if spare is not None and name == spare]
        faults += [f"chain[{bit}] {spare} is renamed to {name}" for bit, spare, name in zip(CEILING_BITS, spares, named)
                   if name != spare and not name.startswith(RING_FIELD.format(bit))]
        if added != named:
            faults.append(f"{len(added)} flops added ({', '.join(added) or 'none'}), "
                          f"the change list names {', '.join(str(name) for name in named)}")
        faults += [f"{name} is no ring-type spare" for name in added if not SPARE.match(changes.base_name(name))]
        if len(heads) != 1:
            faults.append(f"{HEAD} found {len(heads)} times")
        elif eco[chain][heads[0] - len(added):heads[0]] != added:
            faults.append(f"the added flops do not stand directly ahead of {HEAD}")
        if kept != base[chain]:
            first = next((index for index, (a, b) in enumerate(zip(kept, base[chain])) if a != b),
                         min(len(kept), len(base[chain])))
            faults.append(f"the base's flops differ from position {first} on")
        text = (f"chain {chain} is {len(base[chain])} + {len(added)} = {len(eco[chain])} long, "
                f"{', '.join(f'{name} ({changes.base_name(name)})' for name in added)} at positions "
                f"{heads[0] - len(added)} to {heads[0] - 1}, ahead of {HEAD[:-1]}" if not faults else "; ".join(faults))
        verdicts.append(("ring_chain", not faults, text))

    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
