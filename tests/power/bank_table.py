#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bank_table.py
# Table of bank load duty from a workload log
# ----------------------------------------------------------------------

import sys

rows = []
for line in open(sys.argv[1]):
    if not line.startswith("BANK "):
        continue
    fields = [field.strip() for field in line[5:].split("|")]
    if len(fields) != 4:
        sys.exit(f"bank_table: line not parsed: {line.strip()}")
    flops, name, loads, cycles = int(fields[0]), fields[1], int(fields[2]), int(fields[3])
    if cycles == 0:
        sys.exit("bank_table: no cycle counted")
    rows.append((name, flops, loads, cycles))
if len(rows) < 41:
    sys.exit(f"bank_table: {len(rows)} banks in the log, 41 expected")

width = max(len(row[0]) for row in rows)
rule = f"{'=' * width}  ======  ========  ====="
print(rule)
print(f"{'Bank':{width}}  Flops   Loads     Duty")
print(rule)
for name, flops, loads, cycles in rows:
    print(f"{name:{width}}  {flops:6d}  {loads:8d}  {100 * loads / cycles:4.1f}%")
print(rule)
print(f"Cycles out of core reset: {rows[0][3]}")
