#!/usr/bin/env python3
"""Sign-off figures of two runs side by side, as a reStructuredText table.

    release_compare.py OLD_REPORT NEW_REPORT OLD_NAME NEW_NAME

Reads report.json of each sign-off run. A figure missing from either run
is printed as such, never as zero.
"""
import json
import sys

FIGURES = [
    ("setup_slack_func_SS_ns", "func setup at SS (ps)", 1000),
    ("hold_slack_func_FF_ns", "func hold at FF (ps)", 1000),
    ("setup_slack_shift_SS_ns", "shift setup at SS (ps)", 1000),
    ("hold_slack_shift_FF_ns", "shift hold at FF (ps)", 1000),
    ("clock_arrival_core_clk_func_SS_ns", "core_clk mean arrival at SS (ps)", 1000),
    ("clock_arrival_phy_clk_func_SS_ns", "phy_clk mean arrival at SS (ps)", 1000),
    ("clock_latency_ns", "largest clock latency (ps)", 1000),
    ("clock_skew_ns", "clock skew (ps)", 1000),
    ("port_skew_ns", "port skew (ps)", 1000),
    ("power_mw", "power (mW)", 1),
    ("leakage_power_mw", "leakage (mW)", 1),
    ("ir_drop_pct", "IR drop, worst rail (%)", 1),
    ("wire_length_um", "wire length (um)", 1),
    ("vias", "vias", 1),
    ("placed_cells", "placed cells", 1),
    ("router_violations", "router violations", 1),
    ("drc_violations", "DRC violations", 1),
    ("cells_added", "frozen: cells added", 1),
    ("cells_removed", "frozen: cells removed", 1),
    ("cells_resized", "frozen: cells resized", 1),
    ("cells_moved", "frozen: cells moved", 1),
    ("nets_rerouted", "frozen: nets rerouted", 1),
]


def figures(path):
    report = json.load(open(path))
    values = dict(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        for name, entry in check.get("figures", {}).items():
            values.setdefault(name, entry["value"] if isinstance(entry, dict) else entry)
    return report.get("verdict"), values


def shown(value, scale):
    if value is None:
        return "not reported"
    if isinstance(value, (int, float)):
        value = value * scale
        return f"{value:,.0f}" if abs(value) >= 1000 or float(value).is_integer() else f"{value:.2f}"
    return str(value)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old_path, new_path, old_name, new_name = sys.argv[1:]
    old_verdict, old = figures(old_path)
    new_verdict, new = figures(new_path)
    rows = [("verdict", old_verdict, new_verdict)]
    for key, label, scale in FIGURES:
        rows.append((label, shown(old.get(key), scale), shown(new.get(key), scale)))
    widths = [max(len(str(row[i])) for row in rows + [("figure", old_name, new_name)]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("figure", old_name, new_name), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
