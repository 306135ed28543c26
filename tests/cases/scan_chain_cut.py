#!/usr/bin/env python3
"""Copies a netlist with the scan input of one mid-chain flop left open."""

import csv
import re
import sys

netlist, chains, output = sys.argv[1:4]
chain, position = 5, 500

with open(chains) as table:
    rows = [row for row in csv.DictReader(table)
            if int(row["chain"]) == chain and int(row["position"]) == position]
if len(rows) != 1:
    sys.exit(f"chain {chain} has no flop at position {position}")
instance = rows[0]["instance"].replace("\\", "")

text = open(netlist).read()
start = text.find(f"\\{instance} ")
if start < 0:
    sys.exit(f"{instance} is not in {netlist}")
end = text.find(";", start)
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
if count != 1:
    sys.exit(f"{instance} has no scan input")
open(output, "w").write(text[:start] + statement + text[end:])
print(f"cut the scan input of {instance}, chain {chain} position {position}")
