#!/usr/bin/env python3
"""Netlist, cell wrappers and chain expectations for the scan shift simulation.

The routed netlist is copied without its fill, tap and decap cells, and every
standard cell is renamed to a wrapper around the kit's RVT model of the same
function. Flip-flop and latch wrappers add 1 ps on their outputs, because the
kit models have no delay and the clock trees would otherwise race the data
from one register to the next. Each chain is traced through the netlist from
scan_in to scan_out to find its length and polarity, which are written for
the testbench together with the chain table's length.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODEL_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_models(model_dir):
    """Ports and directions of every RVT cell model of the kit."""
    models = {}
    for part in MODEL_FILES:
        path = os.path.join(model_dir, f"asap7sc7p5t_{part}.v")
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            if any(port not in directions for port in order):
                raise Unreadable(f"{path}: ports of {name} without a direction")
            models[name] = [(port, directions[port]) for port in order]
    if not models:
        raise Unreadable(f"no cell models in {model_dir}")
    return models


def is_sequential(function):
    # Clock gates get no step, since their output is a clock.
    return re.match(r"^(DFF|SDF|DHL|DLL)", function) is not None


def wrapper(name, function, ports):
    """A wrapper module named after the netlist cell, around the RVT model."""
    lines = [f"module sim_{name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    delayed = is_sequential(function)
    connections = []
    for port, direction in ports:
        if direction == "output" and delayed:
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #1 {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {function}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def read_netlist(path, output_path, models):
    """Writes the simulation copy and returns the instances on scan paths."""
    text = open(path).read()
    start = text.find(");", text.find("module ")) + 2
    end = text.rfind("endmodule")
    if start < 2 or end < 0:
        raise Unreadable(f"{path}: no module")
    header, body = text[:start], text[start:end]
    used = {}
    instances = {}
    loads = defaultdict(list)
    kept = []
    dropped = 0
    for statement in body.split(";\n"):
        if not statement.strip():
            continue
        stripped = statement.strip()
        if stripped.startswith(("wire ", "input ", "output ", "assign ")):
            if stripped.startswith("assign "):
                raise Unreadable(f"{path}: assign statements are not followed: {stripped[:60]}")
            kept.append(statement)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read {stripped[:80]}")
        master, name, connections = match.groups()
        cell = CELL.match(master)
        if cell and PHYSICAL_ONLY.match(cell.group(1)):
            dropped += 1
            continue
        if cell:
            function = cell.group(1)
            if f"{function}_ASAP7_75t_R" not in models:
                raise Unreadable(f"no model for {master}")
            used[master] = function
            statement = re.sub(r"^(\s*)" + master, r"\1sim_" + master, statement, count=1)
        pins = {pin: net for pin, net in CONNECTION.findall(connections)}
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in pins.items()})
        for pin, net in pins.items():
            loads[plain(net)].append((plain(name), pin))
        kept.append(statement)
    with open(output_path, "w") as output:
        output.write(header)
        output.write(";\n".join(kept))
        output.write(";\nendmodule\n")
    return instances, loads, used, dropped


# Cells that a chain may pass between two scan flops, with the pins it enters
# and leaves by and whether the cell inverts
LINKS = (
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", 1),
    (re.compile(r"^DLL"), "D", "Q", 0),
)


def trace_link(net, instances, loads):
    """From a net to the next scan flop or scan_out: (kind, name, inversions).

    Every branch through buffers, inverters and latches is followed, since a
    chain may leave a flop through the inverter of a functional net. Exactly
    one scan input or scan_out must be reached.
    """
    reached = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, depth = pending.pop()
        if net in seen or depth > 32:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            reached.append(("port", net, inversions))
            continue
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = CELL.match(master)
            function = cell.group(1) if cell else master
            if function.startswith("SDF") and pin == "SI":
                reached.append(("flop", name, inversions))
                continue
            for pattern, entry, exit_pin, inverts in LINKS:
                if pattern.match(function) and pin == entry and exit_pin in pins:
                    pending.append((pins[exit_pin], inversions + inverts, depth + 1))
    if len(reached) == 1:
        return reached[0]
    if not reached:
        return "open", net, 0
    return "branches", " and ".join(name for _, name, _ in reached[:2]), 0


def trace_chain(index, instances, loads):
    flops = []
    inversions = 0
    kind, name, count = trace_link(f"scan_in[{index}]", instances, loads)
    inversions += count
    while kind == "flop" and len(flops) <= len(instances):
        flops.append(name)
        master, pins = instances[name]
        inversions += 1
        kind, name, count = trace_link(pins.get("QN", ""), instances, loads)
        inversions += count
    return flops, inversions % 2, kind == "port" and name == f"scan_out[{index}]", name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the placement")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="work folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        models = read_models(arguments.models)
        instances, loads, used, dropped = read_netlist(
            arguments.netlist, os.path.join(arguments.out, "netlist.v"), models)
        table = defaultdict(list)
        with open(arguments.chains) as chain_file:
            for row in csv.DictReader(chain_file):
                table[int(row["chain"])].append((int(row["position"]), plain(row["instance"])))
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"SCAN PREPARE FAIL: {error}")
        return 1

    with open(os.path.join(arguments.out, "cells.v"), "w") as cells:
        cells.write("`timescale 1ps/1ps\n")
        for master, function in sorted(used.items()):
            cells.write(wrapper(master, function, models[f"{function}_ASAP7_75t_R"]) + "\n\n")

    print(f"netlist: {len(instances)} cells kept, {dropped} fill, tap and decap cells left out, "
          f"{len(used)} cell types wrapped")
    print(f"{'chain':>5} {'table':>6} {'traced':>6} {'polarity':>8}  trace")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as expectations:
        for index in range(CHAINS):
            listed = [name for _, name in sorted(table.get(index, []))]
            flops, polarity, complete, last = trace_chain(index, instances, loads)
            agrees = complete and flops == listed
            if agrees:
                note = "matches the chain table"
            elif not complete:
                note = f"no single successor after {len(flops)} flops ({last})"
            else:
                first = next((n for n, (a, b) in enumerate(zip(flops, listed)) if a != b), min(len(flops), len(listed)))
                note = f"differs from the chain table at position {first}"
            # The testbench judges the shift by the table's length, so a
            # chain whose trace is open is still simulated and seen to fail.
            expectations.write(f"{index} {len(listed)} {polarity} {int(agrees)}\n")
            print(f"{index:5d} {len(listed):6d} {len(flops):6d} {'inverting' if polarity else 'true':>8}  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
