#!/usr/bin/env python3
"""Least new cells of a functional ECO: the patched cones, cut where the released netlist has the net."""
import argparse
import gzip
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import SEQUENTIAL, Netlist, direction, escaped, liberty_directions  # noqa: E402

PREFIX = "spare_"
INVERTER = "INVx1_ASAP7_75t_R"
COPIES = 16
DENSITIES = [(0, False), (1, False), (1, True), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True)]


def liberty_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def is_port(netlist, net):
    return net in netlist.ports or net.split("[", 1)[0] in netlist.ports


class Simulator:
    """Values of nets on random patterns, keyed by source name so that both netlists see the same."""

    def __init__(self, netlist, directions, functions, width, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = netlist.drivers(directions)
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.counterexamples = []

    def source(self, key):
        value = self.random_source(key)
        if self.counterexamples:
            # The lowest patterns take the counterexamples, each several
            # times with the other sources random
            name, _, pin = key.partition("/")
            for index, assignment in enumerate(self.counterexamples):
                if name in assignment:
                    bit = assignment[name] ^ (pin == "QN")
                    for copy in range(COPIES):
                        position = index * COPIES + copy
                        value = value & ~(1 << position) | (bit << position)
        return value

    def random_source(self, key):
        # Blocks of patterns at ones densities from 1/32 to 31/32, so that
        # decodes of many inputs are true in some patterns
        generator = random.Random(f"{self.seed}:{key}")
        block = self.width // len(DENSITIES)
        value = 0
        for depth, dense in DENSITIES:
            word = generator.getrandbits(block)
            for _ in range(depth):
                other = generator.getrandbits(block)
                word = word | other if dense else word & other
            value = (value << block) | word
        return value

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", net or "")
            if constant:
                self.values[net] = self.mask if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if net not in self.driver:
                if not is_port(self.netlist, net):
                    sys.exit(f"spare delta: net {net} has no driver")
                self.values[net] = self.source(net)
                stack.pop()
                continue
            name, pin = self.driver[net]
            master, pins = self.netlist.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if SEQUENTIAL.match(master) or function is None:
                self.values[net] = self.source(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if direction(self.directions, master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[net] = eval(function, {}, {p: self.values[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--points", required=True, help="changed register inputs, one INSTANCE:data a line")
    parser.add_argument("--netlist", required=True, help="released netlist with the new cells, for the proof")
    parser.add_argument("--tsv", required=True, help="new cells: cell, kind, registers fed, unit")
    parser.add_argument("--patterns", type=int, default=9 * 4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--counterexamples", help="values of registers (by instance, Q side) and ports, one NAME=VALUE list a line")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    directions = liberty_directions(options.liberty)
    functions = liberty_functions(options.liberty)
    released = Netlist(options.released)
    patched = Netlist(options.patched)
    old = Simulator(released, directions, functions, options.patterns, options.seed)
    new = Simulator(patched, directions, functions, options.patterns, options.seed)
    if options.counterexamples:
        for line in open(options.counterexamples):
            assignment = {}
            for word in line.split():
                name, _, value = word.rpartition("=")
                assignment[name] = int(value)
            if assignment:
                old.counterexamples.append(assignment)
        if len(old.counterexamples) * COPIES > options.patterns:
            sys.exit("spare delta: more counterexamples than patterns")
        new.counterexamples = old.counterexamples

    endpoints = []
    for line in open(options.points):
        line = line.strip()
        if not line:
            continue
        instance, kind = line.rsplit(":", 1)
        if kind != "data" or instance not in released.cells or instance not in patched.cells:
            sys.exit(f"spare delta: {line} is no register input of both netlists")
        endpoints.append(instance)

    # Released nets by their values
    # Equal values on random patterns do not prove equal functions, so the
    # netlist written here must be proved against the patched one. Values that
    # look constant are left out, since a decode of many inputs is seldom true.
    available = {}
    for net in sorted(old.driver):
        value = old.value(net)
        if value not in (0, old.mask):
            available.setdefault(value, net)

    # Walk back from the endpoints
    new_cells = {}
    inverted = {}
    mapped = {}

    def place(net):
        if net in mapped:
            return mapped[net]
        if net not in new.driver:
            if not is_port(patched, net):
                sys.exit(f"spare delta: net {net} has no driver")
            mapped[net] = net
            return net
        value = new.value(net)
        if value in available:
            mapped[net] = available[value]
            return mapped[net]
        if value ^ old.mask in available:
            source = available[value ^ old.mask]
            cell = inverted.setdefault(source, f"{PREFIX}inverter_{len(inverted)}")
            mapped[net] = f"{cell}_y"
            return mapped[net]
        name, _ = new.driver[net]
        master, pins = patched.cells[name]
        if SEQUENTIAL.match(master):
            sys.exit(f"spare delta: {net} comes from register {name} with no released twin")
        cell = PREFIX + name.strip("_")
        mapped[net] = f"{cell}_y"
        new_cells[cell] = name
        for pin, input_net in pins.items():
            if direction(directions, master, pin) == "input" and "'" not in input_net:
                place(input_net)
        return mapped[net]

    endpoint_nets = {}
    for instance in endpoints:
        endpoint_nets[instance] = place(patched.cells[instance][1]["D"])

    # Registers that each new cell feeds
    output_of = {f"{cell}_y": cell for cell in new_cells}
    output_of.update({f"{cell}_y": cell for cell in inverted.values()})
    feeds = {cell: set() for cell in output_of.values()}
    for instance in endpoints:
        register = instance.split("$", 1)[0]
        stack = [patched.cells[instance][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or mapped.get(net) not in output_of:
                continue
            seen.add(net)
            cell = output_of[mapped[net]]
            feeds[cell].add(register)
            if cell in new_cells:
                master, pins = patched.cells[new_cells[cell]]
                stack.extend(n for p, n in pins.items() if direction(directions, master, p) == "input")
    inverted = {cell: source for source, cell in inverted.items()}

    # Netlist for the proof: released, endpoints moved, new cells added
    with open(options.netlist, "w") as out:
        out.write(f"/* released netlist with the least new cells for {options.patched}, by spare_delta.py */\n")
        out.write(released.header + "\n")
        for kind, width, name in released.declarations:
            out.write(f"  {kind} {width or ''}{name};\n")
        for cell in list(new_cells) + list(inverted):
            out.write(f"  wire {cell}_y;\n")
        for name in released.order:
            if name in endpoint_nets:
                master, pins = released.cells[name]
                pins = dict(pins, D=endpoint_nets[name])
                connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
                out.write(f"  {master} {escaped(name)}(\n{connections}\n  );\n")
            else:
                out.write("  " + released.raw[name] + "\n")
        for cell, name in new_cells.items():
            master, pins = patched.cells[name]
            connections = []
            for pin, net in pins.items():
                if direction(directions, master, pin) == "output":
                    connections.append(f"    .{pin}({cell}_y)")
                else:
                    connections.append(f"    .{pin}({net if chr(39) in net else mapped[net]})")
            out.write(f"  {master} {cell}(\n" + ",\n".join(connections) + "\n  );\n")
        for cell, source in inverted.items():
            out.write(f"  {INVERTER} {cell}(\n    .A({source}),\n    .Y({cell}_y)\n  );\n")
        out.write("endmodule\n")

    # New cells and their counts
    kinds = {cell: patched.cells[name][0] for cell, name in new_cells.items()}
    kinds.update({cell: INVERTER for cell in inverted})
    units = {}
    with open(options.tsv, "w") as out:
        out.write("cell\tkind\tregisters\tunit\n")
        for cell in sorted(kinds):
            fed = sorted(feeds[cell])
            unit_set = sorted({register.split(".", 1)[0] for register in fed})
            units[cell] = unit_set[0] if len(unit_set) == 1 else "shared"
            out.write(f"{cell}\t{kinds[cell]}\t{','.join(fed)}\t{units[cell]}\n")
    rewired = sum(1 for net in endpoint_nets.values() if not net.startswith(PREFIX))
    columns = ["all"] + sorted(set(units.values()))
    counts = {column: Counter() for column in columns}
    for cell, unit in units.items():
        counts["all"][kinds[cell]] += 1
        counts[unit][kinds[cell]] += 1
    print(f"spare delta: {len(endpoints)} register inputs, {len(kinds)} new cells "
          f"({len(inverted)} inverters of released nets), {rewired} inputs moved to released nets alone")
    print("kind\t" + "\t".join(columns))
    for kind in sorted(counts["all"]):
        print(kind + "\t" + "\t".join(str(counts[column][kind]) for column in columns))
    print("total\t" + "\t".join(str(sum(counts[column].values())) for column in columns))


if __name__ == "__main__":
    main()
