#!/usr/bin/env python3
"""Hold cells of the other functional class by the clock gating of launch and capture register."""
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist as nl  # noqa: E402
from hold_cells import endpoint_class, read_flow, rst_table  # noqa: E402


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


if __name__ == "__main__":
    main()
