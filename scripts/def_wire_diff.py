#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs, clock nets named apart.

    def_wire_diff.py START.def FINAL.def

Exits 1 when a clock net (USE CLOCK) differs or a section cannot be read.
"""
import re
import sys


def nets(path):
    text = open(path).read()
    result = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            sys.exit(f"wire diff: {path} has no {section} section")
        body = match.group(2)
        count = 0
        for statement in re.split(r"\n\s*-\s+", "\n" + body):
            statement = statement.strip()
            if not statement:
                continue
            name = statement.split()[0]
            routing = statement.split("+", 1)[1] if "+" in statement else ""
            result[(section, name)] = (" ".join(routing.split()), "+ USE CLOCK" in " ".join(statement.split()))
            count += 1
        if count != int(match.group(1)):
            sys.exit(f"wire diff: {path} declares {match.group(1)} {section} and lists {count}")
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, final = nets(sys.argv[1]), nets(sys.argv[2])
    changed = sorted(key for key in set(start) | set(final) if start.get(key, ("",))[0] != final.get(key, ("",))[0])
    clocks = [name for section, name in changed if start.get((section, name), final.get((section, name)))[1]]
    special = [name for section, name in changed if section == "SPECIALNETS"]
    print(f"nets with other wiring: {len(changed)} (special {len(special)}, clock {len(clocks)})")
    for section, name in changed:
        state = "new" if (section, name) not in start else "removed" if (section, name) not in final else "rerouted"
        print(f"  {name} {state}")
    if clocks:
        print(f"WIRE DIFF FAIL: clock nets rerouted: {' '.join(clocks)}")
        sys.exit(1)
    print("WIRE DIFF PASS: no clock or special net rerouted" if not special else "WIRE DIFF: special nets differ")


if __name__ == "__main__":
    main()
