#!/usr/bin/env python3
"""Delay of the kit's hold-delay cells and small buffers at a light load, from the NLDM Liberty."""

import bisect
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx4"]
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SLEWS = (10.0, 20.0)
LOADS = (1.0, 2.0)


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", text)]


def cell_tables(path, cell):
    text = gzip.open(path, "rt").read()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    area = float(re.search(r"area : ([0-9.]+)", body).group(1))
    tables = {}
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);",
                          body, re.S)
        slews, loads, values = numbers(match.group(1)), numbers(match.group(2)), numbers(match.group(3))
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        tables[kind] = (slews, loads, rows)
    return area, tables


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def delay(table, slew, load):
    slews, loads, rows = table
    row, row_part = interpolate(slews, slew)
    column, column_part = interpolate(loads, load)
    low = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    high = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def main():
    print("cell\tvt\tcorner\tarea_um2\trise_ps\tfall_ps\tmin_ps\tmax_ps")
    for threshold, tag in THRESHOLDS.items():
        for corner in ("FF", "SS"):
            path = os.path.join(LIB_DIR, f"asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_220122.lib.gz")
            for cell in CELLS:
                area, tables = cell_tables(path, f"{cell}_ASAP7_75t_{tag}")
                rises = [delay(tables["cell_rise"], slew, load) for slew in SLEWS for load in LOADS]
                falls = [delay(tables["cell_fall"], slew, load) for slew in SLEWS for load in LOADS]
                print(f"{cell}\t{threshold}\t{corner}\t{area:.4f}\t{min(rises):.1f}-{max(rises):.1f}\t"
                      f"{min(falls):.1f}-{max(falls):.1f}\t{min(rises + falls):.1f}\t{max(rises + falls):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
