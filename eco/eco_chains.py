#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_chains.py
# Scan chain record of the ECO revision
# ----------------------------------------------------------------------

"""Writes the ECO's chain record from the base's.

The layout ECO links the four ceiling flops into the ring clock's chain
right ahead of chain[187], from chain[191] down to chain[188]. Every other
chain keeps its order.
"""

import sys

HEAD = "u_config_ring.chain\\[187\\]$_DFFE_PP1P_"
CEILING = ["u_config_ring.chain\\[%d\\]$_DFFE_PP1P_" % bit for bit in (191, 190, 189, 188)]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_chains.py BASE.tsv OUT.tsv")
    lines = open(sys.argv[1]).read().splitlines()
    header, rows = lines[0], [line.split("\t") for line in lines[1:] if line]
    heads = [row for row in rows if row[5] == HEAD]
    if len(heads) != 1:
        raise SystemExit("eco_chains: %s found %d times in %s" % (HEAD, len(heads), sys.argv[1]))
    chain = heads[0][0]

    out = [header]
    position = {}
    for row in rows:
        if row is heads[0]:
            for name in CEILING:
                number = position.get(chain, 0)
                out.append("\t".join([chain, str(number)] + row[2:5] + [name]))
                position[chain] = number + 1
        number = position.get(row[0], 0)
        out.append("\t".join([row[0], str(number)] + row[2:]))
        position[row[0]] = number + 1
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("chain %s: %d flops" % (chain, position[chain]))


if __name__ == "__main__":
    main()
