#!/usr/bin/env python3
"""Hold cells of the other functional class: endpoints by the clock gating of launch and capture register, and cells by the registers they feed."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist as nl  # noqa: E402
from hold_cells import cell_classes, endpoint_class, loads_behind, read_flow, rst_table  # noqa: E402


def gated(netlist, pin_name):
    """'gated', 'free' or 'port' for the register behind an endpoint or startpoint pin."""
    instance = pin_name.rpartition("/")[0]
    if not instance or instance not in netlist.master:
        return "port"
    _, _, gates = nl.trace_clock(netlist, instance)
    return "gated" if gates else "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="netlist of the stage")
    parser.add_argument("endpoints", type=Path, help="endpoints.tsv of scripts/hold_endpoints.tcl")
    parser.add_argument("--scene", default="func_ff")
    parser.add_argument("--top", type=int, default=6, help="register groups listed")
    arguments = parser.parse_args()

    netlist = nl.Netlist(arguments.netlist)
    table = read_flow(arguments.endpoints)
    if arguments.scene not in table:
        sys.exit(f"hold_gated: no scene {arguments.scene} in {arguments.endpoints}")
    ends = Counter()
    cells = Counter()
    for endpoint, (slack, count, delay, startpoint) in table[arguments.scene].items():
        if endpoint_class(endpoint, startpoint, netlist.master) != "other functional":
            continue
        key = (gated(netlist, startpoint), gated(netlist, endpoint))
        ends[key] += 1
        cells[key] += count
    if not ends:
        sys.exit("hold_gated: no other functional endpoint found")
    rows = [[launch, capture, ends[(launch, capture)], cells[(launch, capture)]]
            for launch, capture in sorted(ends)]
    rows.append(["total", "", sum(ends.values()), sum(cells.values())])
    print(rst_table(["launch", "capture", "endpoints", "hold cells on worst paths"], rows))

    # Cells by the register group they feed, indices and front folded
    groups = Counter()
    for cell, name in cell_classes(netlist).items():
        if name != "other functional":
            continue
        fed = set()
        for load in loads_behind(netlist, netlist.output_net(cell)):
            group = load.rpartition("/")[0] or load
            group = re.sub(r"\$_\w+", "", re.sub(r"\[\d+\]", "[]", group))
            fed.add(re.sub(r"^u_(host|dram)_front", "u_*_front", group))
        groups[fed.pop() if len(fed) == 1 else "several"] += 1
    print()
    rows = [[f"``{group}``", count] for group, count in groups.most_common(arguments.top)]
    rows.append(["others", sum(groups.values()) - sum(count for _, count in groups.most_common(arguments.top))])
    rows.append(["total", sum(groups.values())])
    print(rst_table(["registers fed", "hold cells"], rows))


if __name__ == "__main__":
    main()
