#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_held_wires.py
# Wiring of every net not rerouted, against the base
# ----------------------------------------------------------------------

import argparse
import sys

from change_list import ChangeError, read_changes
from def_reader import DefError, plain, read_wiring


def arguments():
    parser = argparse.ArgumentParser(description="Compare the wiring of every net that the ECO holds with the base.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
    return parser.parse_args()


def label(key):
    section, name = key
    return plain(name) + (" (special)" if section == "SPECIALNETS" else "")


def first_difference(base_tokens, eco_tokens):
    """Where two wirings part, with a few tokens of each."""
    index = next((at for at, (a, b) in enumerate(zip(base_tokens, eco_tokens)) if a != b),
                 min(len(base_tokens), len(eco_tokens)))
    start = max(0, index - 2)
    return (f"token {index}: '{' '.join(base_tokens[start:index + 6])}' in the base, "
            f"'{' '.join(eco_tokens[start:index + 6])}' in the ECO")


def verdict(verdicts):
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


# ======================================================================
# Checks
# ======================================================================

def main():
    options = arguments()
    verdicts = []
    try:
        changes = read_changes(options.changes)
        base, _ = read_wiring(options.base)
        eco, _ = read_wiring(options.eco)
    except (ChangeError, DefError, OSError, UnicodeDecodeError) as error:
        print(f"eco held wires: {error}")
        return verdict([("read", False, "the layouts could not be compared")])

    # Only regular nets are rerouted. Supplies are always compared.
    def held(key):
        return not (key[0] == "NETS" and plain(key[1]) in changes.rerouted)

    for path, nets in ((options.base, base), (options.eco, eco)):
        special = sum(1 for section, _ in nets if section == "SPECIALNETS")
        print(f"{path}: {len(nets) - special} nets, {special} special nets")
    names = {plain(name) for section, name in eco if section == "NETS"}
    missing = sorted(changes.rerouted - names)
    new = sum(1 for key in eco if key not in base and not held(key))
    print(f"Rerouted by the ECO: {len(changes.rerouted)} nets ({new} of them new), left out")

    def report(name, passed, text):
        verdicts.append((name, passed, text))

    report("change_list", not missing,
           "every net listed as rerouted is in the ECO" if not missing else
           f"{len(missing)} nets listed as rerouted are not in the ECO: {', '.join(missing[:5])}")

    # the same held nets in both layouts
    appeared = sorted(label(key) for key in eco if key not in base and held(key))
    vanished = sorted(label(key) for key in base if key not in eco and held(key))
    faults = [f"{name} appears" for name in appeared] + [f"{name} disappears" for name in vanished]
    report("held_nets", not faults,
           "no net appears or disappears but those rerouted" if not faults else
           ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))

    # wiring of every held net
    compared = [key for key in base if key in eco and held(key)]
    changed = sorted((key for key in compared if base[key] != eco[key]), key=label)
    special = sum(1 for section, _ in compared if section == "SPECIALNETS")
    if not changed:
        report("held_wiring", True, f"{len(compared)} nets compared ({len(compared) - special} nets, "
                                    f"{special} special), every one wired as in the base")
        return verdict(verdicts)

    # the first differing net read again for its tokens
    first = changed[0]
    base_tokens = read_wiring(options.base, {first})[1][first]
    eco_tokens = read_wiring(options.eco, {first})[1][first]
    report("held_wiring", False, f"{len(changed)} of {len(compared)} nets compared differ: "
                                 f"{', '.join(label(key) for key in changed[:5])}"
                                 f"{' and more' if len(changed) > 5 else ''}; "
                                 f"{label(first)} at {first_difference(base_tokens, eco_tokens)}")
    return verdict(verdicts)


if __name__ == "__main__":
    sys.exit(main())
