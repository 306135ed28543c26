#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, counted by cell kind."""
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import SEQUENTIAL, Netlist, direction, liberty_directions  # noqa: E402
from netlist import CLOCK_MUX, clock_domain  # noqa: E402

THROUGH_CLOCK = {"INV": "A", "BUF": "A", "HB": "A", "ICG": "CLK"}


def register_names(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line.split(":", 1)[0].split("$", 1)[0])
    return names


def unit_of(register):
    return register.split(".", 1)[0]


def domain_of(netlist, driver, instance):
    net = netlist.cells[instance][1].get("CLK")
    while net in driver:
        name, _ = driver[net]
        if CLOCK_MUX.match(name):
            return clock_domain(CLOCK_MUX.match(name).group(1))
        master = netlist.cells[name][0]
        pin = next((pin for prefix, pin in THROUGH_CLOCK.items() if master.startswith(prefix)), None)
        if pin is None:
            return f"unknown ({name})"
        net = netlist.cells[name][1].get(pin)
    return f"port {net}" if net in netlist.ports else "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register names, one a line; a compare point's suffix is dropped")
    parser.add_argument("--tsv", required=True, help="cone cells: cell, kind, registers fed, unit")
    parser.add_argument("--flops", help="registers: register, instance, kind, clock domain")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    directions = liberty_directions(options.liberty)
    netlist = Netlist(options.netlist)
    for master, _ in netlist.cells.values():
        if master not in directions:
            sys.exit(f"spare cones: no Liberty view of {master}")
    driver = netlist.drivers(directions)

    # Registers by their source name
    by_name = {}
    for name, (master, _) in netlist.cells.items():
        if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram")):
            by_name.setdefault(name.split("$", 1)[0], []).append(name)
    wanted = register_names(options.registers)
    missing = [name for name in wanted if name not in by_name]
    if missing:
        sys.exit(f"spare cones: {len(missing)} registers not in the netlist, such as {missing[0]}")
    registers = [(name, instance) for name in wanted for instance in by_name[name]]

    # Cones back to register and macro outputs, ports and ties
    feeds = {}
    for register, instance in registers:
        stack = [net for pin, net in netlist.cells[instance][1].items()
                 if direction(directions, netlist.cells[instance][0], pin) == "input" and pin != "CLK"]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets or not net or "'" in net:
                continue
            seen_nets.add(net)
            if net not in driver:
                if net in netlist.ports or net.split("[", 1)[0] in netlist.ports:
                    continue
                sys.exit(f"spare cones: net {net} has no driver")
            name, _ = driver[net]
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                continue
            feeds.setdefault(name, set()).add(register)
            for pin, input_net in pins.items():
                if direction(directions, master, pin) == "input":
                    stack.append(input_net)

    # Cell list
    units = {}
    with open(options.tsv, "w") as out:
        out.write("cell\tkind\tregisters\tunit\n")
        for name in sorted(feeds):
            fed = sorted(feeds[name])
            unit_set = sorted({unit_of(register) for register in fed})
            units[name] = unit_set[0] if len(unit_set) == 1 else "shared"
            out.write(f"{name}\t{netlist.cells[name][0]}\t{','.join(fed)}\t{units[name]}\n")

    if options.flops:
        with open(options.flops, "w") as out:
            out.write("register\tinstance\tkind\tclock domain\tcone cells\n")
            for register, instance in registers:
                cone = sum(1 for fed in feeds.values() if register in fed)
                out.write(f"{register}\t{instance}\t{netlist.cells[instance][0]}\t"
                          f"{domain_of(netlist, driver, instance)}\t{cone}\n")

    # Counts by kind, all and by unit
    columns = ["all"] + sorted(set(units.values()))
    counts = {column: Counter() for column in columns}
    for name, unit in units.items():
        counts["all"][netlist.cells[name][0]] += 1
        counts[unit][netlist.cells[name][0]] += 1
    print(f"spare cones: {len(registers)} registers, {len(feeds)} cone cells")
    print("kind\t" + "\t".join(columns))
    for kind in sorted(counts["all"]):
        print(kind + "\t" + "\t".join(str(counts[column][kind]) for column in columns))
    print("total\t" + "\t".join(str(sum(counts[column].values())) for column in columns))


if __name__ == "__main__":
    main()
