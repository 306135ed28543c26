#!/usr/bin/env python3
"""Hold cells of the released netlist by class, segment and master, and hold slack by endpoint class at each stage."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist as nl

LANE_PORT = re.compile(r"^(host|dram)_lane\d_(data|valid|first)")
MACRO_KIND = {"u_instruction_buffer": "instruction 256x64", "u_operand_buffer": "operand 256x128",
              "u_weight_buffer": "weight 256x128", "u_result_buffer": "result 64x256"}


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))] if values else None


def endpoint_class(endpoint, startpoint, master):
    """Class of a timing endpoint (instance/pin or port) and its startpoint."""
    instance, _, pin = endpoint.rpartition("/")
    if not instance:
        return "scan links" if endpoint.startswith("scan_out") else "other functional"
    if master.get(instance, "").startswith("fakeram"):
        bus = re.sub(r"\[\d+\]$", "", pin)
        return f"SRAM {MACRO_KIND[instance.split('.')[0]]} {bus}"
    if pin == "SI" or (instance.startswith("scan_lockup_") and pin == "D"):
        return "scan links"
    if LANE_PORT.match(startpoint):
        return "lane data inputs"
    if startpoint.startswith("cmd_"):
        return "cmd_ inputs"
    return "other functional"


def loads_behind(netlist, net, seen=None):
    """Load pins behind a net, through buffers and inverters."""
    seen = set() if seen is None else seen
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.ports and netlist.ports[net] == "output":
            found.append(net)
        for load, pin in netlist.loads.get(net, []):
            if nl.BUFFER.match(netlist.master[load]):
                pending.append(netlist.output_net(load))
            else:
                found.append(f"{load}/{pin}")
    return found


def cell_classes(netlist):
    """Class of every hold cell, from the port behind it or the loads it feeds."""
    classes = {}
    for name in netlist.master:
        if not nl.HOLD_CELL.match(name):
            continue
        source, net, _, _ = netlist.source(netlist.input_net(name))
        start = net if source is None else ""
        kinds = {endpoint_class(load, start, netlist.master) for load in loads_behind(netlist, netlist.output_net(name))}
        if name.startswith("eco_"):
            classes[name] = "ECO eco_hold cells"
        elif len(kinds) == 1:
            classes[name] = kinds.pop()
        else:
            classes[name] = "shared: " + " + ".join(sorted(kinds))
    return classes


def segments(netlist, classes):
    """Chains of hold cells, each cell feeding the next and nothing else."""
    following = {}
    for name in classes:
        net = netlist.output_net(name)
        loads = netlist.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] in classes:
            following[name] = loads[0][0]
    heads = set(classes) - set(following.values())
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def read_flow(path):
    """Hold slack (ps), hold cells and their delay on the worst path, by scene and endpoint."""
    table = defaultdict(dict)
    with open(path) as lines:
        next(lines)
        for line in lines:
            scene, endpoint, slack, cells, delay, startpoint = line.rstrip("\n").split("\t")
            table[scene][endpoint] = (float(slack), int(cells), float(delay), startpoint)
    return table


def read_signoff(timing_dir):
    """Sign-off hold slack (ps) by scene and endpoint, from each mode's and corner's sta.tsv."""
    table = defaultdict(dict)
    for mode in ("func", "shift"):
        for corner in ("FF", "SS"):
            with open(timing_dir / mode / corner / "sta.tsv") as lines:
                for line in lines:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
                        continue
                    slack, endpoint, startpoint = 1000 * float(fields[4]), fields[5], fields[6]
                    old = table[f"{mode}_{corner.lower()}"].get(endpoint)
                    if old is None or slack < old[0]:
                        table[f"{mode}_{corner.lower()}"][endpoint] = (slack, 0, 0.0, startpoint)
    return table


def worst_of(table, corner, endpoint, modes=("func", "shift")):
    entries = [table[f"{mode}_{corner}"][endpoint] for mode in modes if endpoint in table[f"{mode}_{corner}"]]
    return min(entries, default=None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="released netlist")
    parser.add_argument("work_dir", type=Path, nargs="?", help="folder with <stage>/endpoints.tsv")
    parser.add_argument("signoff_timing", type=Path, nargs="?", help="sign-off run's timing folder")
    args = parser.parse_args()

    netlist = nl.Netlist(args.netlist)
    classes = cell_classes(netlist)
    chains = segments(netlist, classes)
    out = []

    # Cells, segments and masters by class
    cells_by_class = Counter(classes.values())
    lengths = defaultdict(Counter)
    for chain in chains:
        lengths[classes[chain[0]]][min(len(chain), 5)] += 1
    masters = defaultdict(Counter)
    for name, kind in classes.items():
        masters[kind][netlist.master[name].replace("_ASAP7_75t", "")] += 1
    all_masters = sorted({master for counter in masters.values() for master in counter})
    rows = []
    for kind, count in sorted(cells_by_class.items(), key=lambda item: -item[1]):
        histogram = lengths[kind]
        rows.append([kind, count, sum(histogram.values()), *[histogram[length] for length in range(1, 6)],
                     *[masters[kind][master] for master in all_masters]])
    total = [sum(row[column] for row in rows) for column in range(1, len(rows[0]))]
    rows.append(["total", *total])
    out.append(rst_table(["class", "cells", "segments", "1", "2", "3", "4", "5+", *all_masters], rows))
    if args.work_dir is None or args.signoff_timing is None:
        print("\n".join(out))
        return

    # Endpoint classes behind hold cells of the released design
    stages = {stage: read_flow(args.work_dir / stage / "endpoints.tsv") for stage in ("cts", "routed", "eco", "release")}
    signoff = read_signoff(args.signoff_timing)
    release = stages["release"]
    endpoint_kind = {}
    repaired = set()
    for scene in ("func_ff", "shift_ff", "lane_hold_ff"):
        for endpoint, (slack, cells, delay, startpoint) in release[scene].items():
            kind = endpoint_class(endpoint, startpoint, netlist.master)
            if endpoint not in endpoint_kind or kind in ("lane data inputs", "cmd_ inputs"):
                endpoint_kind[endpoint] = kind
            if cells:
                repaired.add(endpoint)
    behind_eco = set()
    for name in classes:
        if name.startswith("eco_"):
            behind_eco.update(loads_behind(netlist, netlist.output_net(name)))
    groups = defaultdict(set)
    for endpoint in repaired:
        groups[endpoint_kind[endpoint]].add(endpoint)
    groups["ECO eco_hold cells"] = behind_eco & set(endpoint_kind)

    rows = []
    for kind, endpoints in sorted(groups.items(), key=lambda item: -len(item[1])):
        row = [kind, len(endpoints)]
        for table in (stages["cts"], stages["routed"], stages["eco"], signoff):
            fast = [entry[0] for entry in (worst_of(table, "ff", endpoint) for endpoint in endpoints) if entry]
            slow = [entry[0] for entry in (worst_of(table, "ss", endpoint) for endpoint in endpoints) if entry]
            row += [f"{min(fast):.1f}" if fast else "-", f"{percentile(fast, 0.1):.1f}" if fast else "-",
                    f"{min(slow):.1f}" if slow else "-"]
        rows.append(row)
    header = ["endpoint class", "ends"]
    for stage in ("tree", "routed", "ECO stage", "sign-off"):
        header += [f"{stage} FF worst", "FF p10", "SS worst"]
    out.append(rst_table(header, rows))

    # Lane inputs in the strobe-timed mode of the flow
    lane = groups.get("lane data inputs", set())
    rows = []
    for stage in ("cts", "routed", "eco", "release"):
        fast = [entry[0] for entry in (worst_of(stages[stage], "ff", endpoint, ("lane_hold",)) for endpoint in lane) if entry]
        rows.append([stage, len(fast), f"{min(fast):.1f}", f"{percentile(fast, 0.1):.1f}"])
    out.append(rst_table(["stage", "lane ends", "lane_hold FF worst", "FF p10"], rows))

    # Hold each endpoint needs without its hold cells, at FF, in the released design
    rows = []
    for kind, endpoints in sorted(groups.items(), key=lambda item: -len(item[1])):
        needs = []
        chain_cells = []
        for endpoint in endpoints:
            worst = None
            for scene in ("func_ff", "shift_ff", "lane_hold_ff"):
                if endpoint in release[scene]:
                    slack, cells, delay, _ = release[scene][endpoint]
                    if cells and (worst is None or delay - slack > worst[0]):
                        worst = (delay - slack, cells)
            if worst:
                needs.append(worst[0])
                chain_cells.append(worst[1])
        if not needs:
            continue
        rows.append([kind, len(needs), f"{sum(chain_cells) / len(chain_cells):.1f}", f"{percentile(needs, 0.5):.1f}",
                     f"{percentile(needs, 0.9):.1f}", f"{max(needs):.1f}",
                     sum(need <= 0 for need in needs), sum(0 < need <= 20 for need in needs),
                     sum(20 < need <= 40 for need in needs), sum(need > 40 for need in needs)])
    out.append(rst_table(["endpoint class", "ends", "cells on path", "need p50", "p90", "max",
                          "<= 0", "0-20", "20-40", "> 40"], rows))

    print("\n\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
