#!/usr/bin/env python3
"""Setup endpoints of scripts/grade_timing.tcl by path class, as an RST table."""
import csv
import re
import sys

CLASSES = [
    ("clock gate enables", lambda s, e: e.endswith("/ENA")),
    ("accumulate adder", lambda s, e: re.match(r"u_mac_array\.(product|accumulator)\[", s)
        and re.match(r"(u_mac_array\.accumulator|u_result_buffer\.store_register)\[", e)),
    ("weight read to multiply", lambda s, e: s.startswith("u_weight_buffer.") and "rd_out" in s
        and re.match(r"u_mac_array\.product_(high|low)\[", e)),
    ("multiply, second stage", lambda s, e: re.match(r"u_mac_array\.product_(high|low)\[", s)),
    ("core reset fan-out", lambda s, e: s.startswith("u_core_reset_sync.")),
    ("lane pointers to aligner", lambda s, e: "u_lane_buffer" in s),
    ("ECC flags to counters", lambda s, e: "u_secded_decoder" in s),
    ("sequencer counters", lambda s, e: s.startswith("u_sequencer.")),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_classes.py SETUP_TSV LIMIT_PS")
    limit = float(sys.argv[2])
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows:
        sys.exit("grade_classes: no endpoints in " + sys.argv[1])
    table = {}
    for row in rows:
        slack = float(row["slack_ps"])
        if slack > limit:
            continue
        key = (row["scene"], classify(row["startpoint"], row["endpoint"]))
        entry = table.setdefault(key, {"count": 0, "failing": 0, "worst": None})
        entry["count"] += 1
        entry["failing"] += slack < 0
        if entry["worst"] is None or slack < float(entry["worst"]["slack_ps"]):
            entry["worst"] = row
    header = ["scene", "class", "under limit", "failing", "worst (ps)", "depth", "data (ps)", "worst endpoint"]
    lines = []
    for (scene, name), entry in sorted(table.items(), key=lambda item: (item[0][0], float(item[1]["worst"]["slack_ps"]))):
        worst = entry["worst"]
        endpoint = re.sub(r"\$_\w+", "", worst["endpoint"])
        lines.append([scene, name, str(entry["count"]), str(entry["failing"]), worst["slack_ps"],
                      worst["depth"], worst["data_ps"], "``" + endpoint + "``"])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(line))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
