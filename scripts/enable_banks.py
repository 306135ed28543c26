#!/usr/bin/env python3
"""Enable registers grouped by their enable, per clock domain, from the register table of power_breakdown.py."""

import re
import sys
from collections import Counter, defaultdict

SIZES = (8, 32, 64)


def register_path(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    banks = defaultdict(lambda: defaultdict(list))
    power = defaultdict(float)
    with open(sys.argv[1]) as table:
        next(table)
        for line in table:
            register, master, domain, unit, gated, enable, mux, total = line.rstrip("\n").split("\t")
            if enable == "-":
                continue
            banks[domain][enable].append(register)
            power[(domain, enable)] += float(total)
    top = int(sys.argv[2]) if len(sys.argv) > 2 else 20

    for domain in sorted(banks):
        enables = banks[domain]
        registers = sum(len(members) for members in enables.values())
        print(f"== {domain}: {registers} enable registers on {len(enables)} enables")
        print("size\tenables\tregisters\tmW")
        for size in SIZES:
            chosen = [enable for enable, members in enables.items() if len(members) >= size]
            print(f">= {size}\t{len(chosen)}\t{sum(len(enables[enable]) for enable in chosen)}\t"
                  f"{sum(power[(domain, enable)] for enable in chosen):.3f}")
        print(f"largest {top}: registers, mW, enable driver, register paths")
        for enable, members in sorted(enables.items(), key=lambda item: -len(item[1]))[:top]:
            paths = Counter(register_path(member) for member in members)
            shown = ", ".join(f"{path} ({count})" for path, count in paths.most_common(3))
            more = f" and {len(paths) - 3} more" if len(paths) > 3 else ""
            print(f"{len(members)}\t{power[(domain, enable)]:.3f}\t{enable}\t{shown}{more}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
