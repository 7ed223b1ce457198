#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_chains.py
# ECO chain record against the base's
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

HEADER = ["chain", "position", "clock", "scan_in", "scan_out", "instance"]
CEILING = re.compile(r"^u_config_ring\.chain\[(\d+)\]\$")
CEILING_BITS = {188, 189, 190, 191}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="The ECO's chains are the base's, with the ceiling flops added.")
    parser.add_argument("--base", required=True, help="chain record of the base")
    parser.add_argument("--eco", required=True, help="chain record of the ECO")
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


def is_ceiling(name):
    match = CEILING.match(name)
    return bool(match) and int(match[1]) in CEILING_BITS


def main():
    options = arguments()
    try:
        base, base_clocks = read_record(options.base)
        eco, eco_clocks = read_record(options.eco)
    except CheckError as error:
        print(f"eco chains: {error}")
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

    # the ring chain: the base's order with the four ceiling flops added
    ring = [chain for chain, clock in base_clocks.items() if clock == options.ring_clock]
    if len(ring) != 1 or ring[0] not in eco:
        verdicts.append(("ring_chain", False, f"{len(ring)} chains on {options.ring_clock} in the base"))
    else:
        chain = ring[0]
        added = [name for name in eco[chain] if is_ceiling(name)]
        kept = [name for name in eco[chain] if not is_ceiling(name)]
        faults = []
        if sorted(added) != sorted(set(added)) or len(added) != len(CEILING_BITS):
            faults.append(f"{len(added)} ceiling flops: {', '.join(added)}")
        if any(is_ceiling(name) for name in base[chain]):
            faults.append("the base already holds a ceiling flop")
        if kept != base[chain]:
            first = next((index for index, (a, b) in enumerate(zip(kept, base[chain])) if a != b),
                         min(len(kept), len(base[chain])))
            faults.append(f"the base's flops differ from position {first} on")
        text = (f"chain {chain} is {len(base[chain])} + {len(added)} = {len(eco[chain])} long, "
                f"ceiling flops at positions "
                + ", ".join(str(eco[chain].index(name)) for name in added))
        verdicts.append(("ring_chain", not faults, text if not faults else "; ".join(faults)))

    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
