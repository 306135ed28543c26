#!/usr/bin/env python3
"""Functional ECO by cone copy: the changed registers' fan-in cones of a new netlist.

The new netlist comes from synthesis of the patched RTL, and register names
match those of the released netlist, while gate and net names do not. For
each changed register input, the cone behind it in the new netlist (back to
register and macro outputs, ports and tie cells) is copied under new names.
The result is written twice: as the released netlist with the cones in
place and the gates left dead removed (for the equivalence proof), and as an
edit list that the layout stage applies to the routed database.
"""
import argparse
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL|fakeram)")
PREFIX = "eco1_"


def liberty_directions(files):
    directions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    """A flat structural netlist: ports, wires and cell instances."""

    def __init__(self, path):
        text = open(path).read()
        self.header = text[: text.index(");") + 2]
        self.declarations = re.findall(r"^\s*(input|output|inout|wire)\s+(\[[^\]]+\]\s+)?(\S+);", text, re.M)
        self.cells = {}
        self.raw = {}
        self.order = []
        body = text[text.index(");") + 2 :]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net
            self.cells[name] = [master, connections]
            self.raw[name] = match.group(0).strip()
            self.order.append(name)
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit("eco cones: the netlist has assign statements, which this script does not read")
        self.ports = {name: kind for kind, _, name in self.declarations if kind != "wire"}

    def drivers(self, directions):
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(directions, master, pin) == "output" and net:
                    driver[net] = (name, pin)
        return driver


def direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--points", required=True, help="changed register inputs, one INSTANCE:data a line")
    parser.add_argument("--netlist", required=True, help="released netlist with the cones copied in")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--summary", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    directions = liberty_directions(options.liberty)
    released = Netlist(options.released)
    patched = Netlist(options.patched)
    for netlist in (released, patched):
        for master, _ in netlist.cells.values():
            if master not in directions:
                sys.exit(f"eco cones: no Liberty view of {master}")
    patched_driver = patched.drivers(directions)

    # Changed register inputs
    endpoints = []
    for line in open(options.points):
        line = line.strip()
        if not line:
            continue
        instance, kind = line.rsplit(":", 1)
        if kind != "data":
            sys.exit(f"eco cones: compare point {line} is not a register's data input")
        for netlist, label in ((released, "released"), (patched, "patched")):
            if instance not in netlist.cells:
                sys.exit(f"eco cones: register {instance} is missing from the {label} netlist")
            if not SEQUENTIAL.match(netlist.cells[instance][0]):
                sys.exit(f"eco cones: {instance} is not a register in the {label} netlist")
        endpoints.append((instance, "D"))
    new_registers = [name for name, (master, _) in patched.cells.items()
                     if SEQUENTIAL.match(master) and name not in released.cells]
    if new_registers:
        sys.exit(f"eco cones: the patched netlist has registers of its own: {' '.join(new_registers[:10])}")

    # Cones in the patched netlist, back to register outputs, ports and ties
    cone_cells = []
    seen = set()
    boundary = {}
    stack = [patched.cells[instance][1][pin] for instance, pin in endpoints]
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if net not in patched_driver:
            if net in patched.ports:
                boundary[net] = ("port", net)
                continue
            sys.exit(f"eco cones: net {net} of the patched netlist has no driver")
        name, pin = patched_driver[net]
        master, pins = patched.cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", name, pin)
            continue
        if name not in seen:
            seen.add(name)
            cone_cells.append(name)
            for input_pin, input_net in pins.items():
                if direction(directions, master, input_pin) == "input":
                    stack.append(input_net)

    def new_net(net):
        return PREFIX + net.strip("_") if net not in boundary else None

    # Released netlist: disconnect the endpoints, copy the cones, sweep
    cells = {name: [master, dict(pins)] for name, (master, pins) in released.cells.items()}
    old_nets = set()
    for instance, pin in endpoints:
        old_nets.add(cells[instance][1][pin])

    released_net_of = {}
    for net, ref in boundary.items():
        if ref[0] == "port":
            released_net_of[net] = net
        else:
            _, name, pin = ref
            released_net_of[net] = released.cells[name][1].get(pin)
            if not released_net_of[net]:
                sys.exit(f"eco cones: {name}/{pin} is unconnected in the released netlist")

    def mapped(net):
        return released_net_of[net] if net in boundary else new_net(net)

    for name in cone_cells:
        master, pins = patched.cells[name]
        cells[PREFIX + name.strip("_")] = [master, {pin: mapped(net) for pin, net in pins.items()}]
    for instance, pin in endpoints:
        cells[instance][1][pin] = mapped(patched.cells[instance][1][pin])

    # Sweep the gates that now drive nothing
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(directions, master, pin) == "input":
                loads.setdefault(net, set()).add(name)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(directions, master, pin) == "output":
                driver[net] = name
    removed = []
    work = list(old_nets)
    while work:
        net = work.pop()
        if loads.get(net) or net in released.ports or net not in driver:
            continue
        name = driver[net]
        if name not in cells or name.startswith(PREFIX):
            continue
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            continue
        outputs = [n for p, n in pins.items() if direction(directions, master, p) == "output"]
        if any(loads.get(n) or n in released.ports for n in outputs):
            continue
        removed.append(name)
        del cells[name]
        for pin, input_net in pins.items():
            if direction(directions, master, pin) == "input":
                loads[input_net].discard(name)
                work.append(input_net)

    # Netlist for the proof
    used_nets = set()
    for master, pins in cells.values():
        used_nets.update(n for n in pins.values() if n)
    with open(options.netlist, "w") as out:
        out.write(f"/* released netlist with the ECO cones of {options.patched} copied in, by eco_cones.py */\n")
        out.write(released.header + "\n")
        for kind, width, name in released.declarations:
            if kind == "wire" and name not in used_nets:
                continue
            out.write(f"  {kind} {width or ''}{name};\n")
        for name in sorted(n for n in used_nets if n.startswith(PREFIX)):
            out.write(f"  wire {name};\n")
        endpoint_cells = {instance for instance, _ in endpoints}
        for name in released.order + [PREFIX + n.strip("_") for n in cone_cells]:
            if name not in cells:
                continue
            if name in released.raw and name not in endpoint_cells:
                out.write("  " + released.raw[name] + "\n")
                continue
            master, pins = cells[name]
            connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
            out.write(f"  {master} {escaped(name)}(\n{connections}\n  );\n")
        out.write("endmodule\n")

    # Edit list for the database
    with open(options.edits, "w") as out:
        out.write("# ECO edits, written by eco_cones.py: new cells, their pins, endpoints\n")
        for name in cone_cells:
            out.write(f"cell {PREFIX + name.strip('_')} {patched.cells[name][0]}\n")
        for name in cone_cells:
            master, pins = patched.cells[name]
            for pin, net in pins.items():
                out.write(pin_edit(PREFIX + name.strip("_"), pin, net, boundary, new_net))
        for instance, pin in endpoints:
            out.write(pin_edit(instance, pin, patched.cells[instance][1][pin], boundary, new_net, endpoint=True))

    summary = {
        "endpoints": len(endpoints),
        "registers": sorted({instance for instance, _ in endpoints}),
        "cone_cells": len(cone_cells),
        "cone_masters": count_masters(patched.cells[name][0] for name in cone_cells),
        "boundary_nets": len(boundary),
        "removed_cells": len(removed),
        "removed_masters": count_masters(released.cells[name][0] for name in removed),
        "removed": sorted(removed),
    }
    with open(options.summary, "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"eco cones: {len(endpoints)} register inputs, {len(cone_cells)} cells copied, "
          f"{len(boundary)} boundary nets, {len(removed)} released cells left dead")


def pin_edit(instance, pin, net, boundary, new_net, endpoint=False):
    verb = "endpoint" if endpoint else "pin"
    if net in boundary:
        ref = boundary[net]
        if ref[0] == "port":
            return f"{verb} {instance} {pin} port {ref[1]}\n"
        return f"{verb} {instance} {pin} from {ref[1]} {ref[2]}\n"
    return f"{verb} {instance} {pin} net {new_net(net)}\n"


def count_masters(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    main()
