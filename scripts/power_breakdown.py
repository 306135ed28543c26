#!/usr/bin/env python3
"""Power of a sign-off run by class of cell and by unit, with a table of the registers."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist as nl

sys.setrecursionlimit(100000)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def unit_name(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


class Units:
    """Unit of every cell: its name's first level, or else the units of the cells it feeds."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.known = {}

    def of(self, name):
        if name in self.known:
            return self.known[name]
        if name.startswith("scan_lockup_"):
            return {"scan lockup latches": 1.0}
        unit = unit_name(name)
        if unit:
            return {unit: 1.0}
        self.known[name] = {"(loop)": 1.0}
        shares = defaultdict(float)
        net = self.netlist.output_net(name)
        loads = self.netlist.loads.get(net, []) if net else []
        if not loads:
            shares["ports" if net in self.netlist.ports else "(no load)"] = 1.0
        for load, _ in loads:
            for unit, share in self.of(load).items():
                shares[unit] += share / len(loads)
        self.known[name] = dict(shares)
        return self.known[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist of the routed design")
    parser.add_argument("signoff_dir", type=Path, help="sign-off run folder, with power/instances.tsv and report.json")
    parser.add_argument("output_dir", type=Path)
    args = parser.parse_args()
    args.output_dir.mkdir(parents=True, exist_ok=True)

    netlist = nl.Netlist(args.netlist)
    power = {}
    with open(args.signoff_dir / "power/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = [1e3 * float(value) for value in (internal, switching, leakage, total)]
    report = json.loads((args.signoff_dir / "report.json").read_text())
    missing = [name for name in netlist.master if name not in power]
    extra = [name for name in power if name not in netlist.master]

    # Clock network from every sink back to its mux
    clock_cells = {}
    clock_sinks = defaultdict(lambda: defaultdict(int))
    domain = {}
    gated = set()
    units = Units(netlist)
    for name, master in netlist.master.items():
        if not (nl.REGISTER.match(master) or master.startswith("fakeram") or nl.CLOCK_GATE.match(master)):
            continue
        source, passed, gates = nl.trace_clock(netlist, name)
        domain[name] = nl.clock_domain(source) if nl.CLOCK_MUX.match(source + ".") else f"({source})"
        if gates:
            gated.add(name)
        unit = next(iter(units.of(name)))
        for cell in passed + gates:
            clock_cells[cell] = domain[name]
            clock_sinks[cell][unit] += 1
    for name in netlist.master:
        if nl.CLOCK_MUX.match(name):
            for pin in ("B1",):
                net = netlist.pins[name].get(pin)
                for cell in netlist.source(net)[3] if net else []:
                    clock_cells.setdefault(cell, "scan_clk")
                    clock_sinks[cell]["(scan_clk tree)"] += 1

    # Class of every cell
    def cell_class(name, master):
        if master.startswith("fakeram"):
            return "SRAM macros"
        if nl.REGISTER.match(master):
            return "registers"
        if nl.CLOCK_GATE.match(master):
            return "clock gates"
        if nl.CLOCK_MUX.match(name):
            return "clock muxes"
        if name in clock_cells:
            return "clock tree buffers"
        if nl.HOLD_CELL.match(name):
            return "hold buffers"
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return "fillers and taps"
        return "other logic"

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    registers = []
    for name, master in netlist.master.items():
        figures = power.get(name, [0.0] * 4)
        kind = cell_class(name, master)
        entry = classes[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += figures[index]
        if kind in ("clock tree buffers", "clock gates", "clock muxes"):
            sinks = clock_sinks.get(name) or {"(clock)": 1}
            count = sum(sinks.values())
            shares = {unit: number / count for unit, number in sinks.items()}
        else:
            shares = units.of(name)
        column = {"SRAM macros": "macros", "registers": "registers", "hold buffers": "hold",
                  "clock tree buffers": "clock", "clock gates": "clock", "clock muxes": "clock"}.get(kind, "logic")
        for unit, share in shares.items():
            by_unit[unit][column] += share * figures[3]
        if kind == "registers":
            enable = nl.enable_of(netlist, name) if master.startswith(("SDF", "DFF")) else None
            registers.append([name, master, domain.get(name, "?"), next(iter(units.of(name))),
                              "yes" if name in gated else "no", enable[0] if enable else "-",
                              netlist.master[enable[1]] if enable else "-", figures[3]])

    # Tables
    out = []
    total_file = sum(entry[4] for entry in classes.values())
    macros = classes["SRAM macros"][0]
    out.append(f"instances.tsv total {total_file:.3f} mW; report.json power_mw {report['figures']['power_mw']:.3f} mW; "
               f"difference {report['figures']['power_mw'] - total_file:.3f} mW for {macros} macros")
    out.append(f"netlist cells without power {len(missing)}, power rows without a cell {len(extra)}")
    rows = []
    for kind in ("SRAM macros", "registers", "clock tree buffers", "clock muxes", "clock gates", "hold buffers",
                 "other logic", "fillers and taps"):
        count, internal, switching, leakage, total = classes[kind]
        rows.append([kind, count, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{total:.2f}",
                     f"{100 * total / total_file:.1f}"])
    sums = [sum(entry[index] for entry in classes.values()) for index in range(5)]
    rows.append(["total", sums[0], f"{sums[1]:.2f}", f"{sums[2]:.2f}", f"{sums[3]:.3f}", f"{sums[4]:.2f}", "100.0"])
    out.append(rst_table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "%"], rows))

    rows = []
    for name, master in sorted(netlist.master.items()):
        if master.startswith("fakeram"):
            internal, switching, leakage, total = power[name]
            rows.append([name.replace(".u_macro.u_macro", ""), master, f"{internal:.3f}", f"{switching:.4f}",
                         f"{leakage:.4f}", f"{total:.3f}"])
    out.append(rst_table(["macro", "master", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows))

    groups = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, master, clock, unit, is_gated, enable, mux, total in registers:
        group = "scan" if name.startswith("scan_lockup_") else clock
        entry = groups[group]
        slot = 0 if enable != "-" else (4 if is_gated == "yes" else 2)
        entry[slot] += 1
        entry[slot + 1] += total
    rows = [[group, *[f"{value:.2f}" if index % 2 else value for index, value in enumerate(entry)],
             f"{entry[1] + entry[3] + entry[5]:.2f}"] for group, entry in sorted(groups.items())]
    out.append(rst_table(["domain", "enable regs", "mW", "other regs", "mW", "gated regs", "mW", "total mW"], rows))

    rows = []
    for unit, columns in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{columns.get(column, 0.0):.3f}" for column in
                              ("macros", "registers", "clock", "hold", "logic")] + [f"{sum(columns.values()):.3f}"])
    out.append(rst_table(["unit", "macros", "registers", "clock", "hold", "logic", "total (mW)"], rows))

    text = "\n\n".join(out) + "\n"
    (args.output_dir / "power_classes.rst").write_text(text)
    with open(args.output_dir / "registers.tsv", "w") as table:
        table.write("register\tmaster\tdomain\tunit\tgated\tenable\tmux\ttotal_mw\n")
        for row in registers:
            table.write("\t".join(str(value) for value in row[:-1]) + f"\t{row[-1]:.6f}\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
