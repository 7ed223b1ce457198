#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_cells.py
# Cell and register count by unit of a netlist
# ----------------------------------------------------------------------

import re
import sys
from collections import Counter

PLANNED_CELLS = 25300
REGISTER = re.compile(r"__(s?e?df|dl)[a-z]*_\d+$")
MACRO = re.compile(r"^sky130_sram_")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

path, top = sys.argv[1], sys.argv[2]
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)

# Instances of each module
modules = {}
for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
    body = match[2][match[2].index(";") + 1:]
    modules[match[1]] = [(child, name) for child, name in INSTANCE.findall(body) if child not in KEYWORDS]


def leaf_cells(module):
    """Library cells below a module, by cell name."""
    found = Counter()
    for child, _ in modules[module]:
        found += leaf_cells(child) if child in modules else Counter([child])
    return found


def summary(cells):
    """Standard cells, registers among them, and macros."""
    logic = {cell: count for cell, count in cells.items() if not MACRO.search(cell)}
    return (sum(logic.values()), sum(count for cell, count in logic.items() if REGISTER.search(cell)),
            sum(cells.values()) - sum(logic.values()))


if top not in modules:
    sys.exit(f"{path}: no module {top}")

# Units are the instances of the top; cells placed in the top itself stay
# together under the top's name.
rows, own = [], Counter()
for child, name in modules[top]:
    if child in modules:
        rows.append((name.lstrip("\\"), re.sub(r"__\w+$|\$\w+$", "", child), *summary(leaf_cells(child))))
    else:
        own[child] += 1
if own:
    rows.append((top, "(glue)", *summary(own)))

total, registers, macros = summary(leaf_cells(top))
width = max(len(row[0]) for row in rows + [("Instance",)])
print(f"{'Instance':<{width}}  {'Module':<22} {'Cells':>8} {'Registers':>10} {'Macros':>7}")
for name, module, cells, flops, blocks in sorted(rows, key=lambda row: -row[2]):
    print(f"{name:<{width}}  {module:<22} {cells:>8} {flops:>10} {blocks:>7}")
print(f"{'Total':<{width}}  {'':<22} {total:>8} {registers:>10} {macros:>7}")
print(f"The plan has {PLANNED_CELLS} cells, and this netlist {100.0 * total / PLANNED_CELLS:.0f}% of that.")
