#!/usr/bin/env python3
"""Share of SLVT cells in a netlist against the specification's 28%."""
import re
import sys

LIMIT_PCT = 28.0

if len(sys.argv) != 2:
    sys.exit("usage: slvt_share.py NETLIST.v")

flavours = {"L": 0, "R": 0, "SL": 0}
instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = instance.match(line)
        if not found:
            continue
        cell, flavour = found.groups()
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavours[flavour] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"FAIL: no standard cell found in {sys.argv[1]}")
share = 100.0 * flavours["SL"] / total
print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%, limit {LIMIT_PCT:g}%)")
if share > LIMIT_PCT:
    print("FAIL: SLVT share over the limit")
    sys.exit(1)
print("pass")
