#!/usr/bin/env python3
"""SLVT share, utilization and outline of icefall_ndp from its DEF files."""

import argparse
import re
import sys

SLVT_LIMIT = 0.25
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.04
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.05

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro, and the site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None
                    site = None
                elif words[0] == "CLASS" and name and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and (name or site):
                    size = (float(words[1]), float(words[3]))
                    if name:
                        macros[name]["size"] = size
                    else:
                        sites[site] = size
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            raise Unreadable(f"LEF macro {name} has no size or class")
    return macros, sites


def read_def(path, macros, sites):
    """Die, core (the rows' bounding box) and the placed components."""
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as def_file:
        pending = ""
        for line in def_file:
            if in_components:
                pending += line
                if ";" not in line:
                    continue
                statement, pending = pending, ""
                if statement.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
                if not match:
                    raise Unreadable(f"{path}: cannot read component line {statement.strip()[:80]}")
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s", match.group(3)) is not None
                components.append((match.group(1), match.group(2), placed))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(points) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle given by two corners")
                die = points
            elif words[0] == "ROW":
                site = words[2]
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                if site not in sites:
                    raise Unreadable(f"{path}: row on unknown site {site}")
                width, height = sites[site]
                rows.append((x, y, x + count_x * width * units, y + count_y * height * units))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or die is None or not rows or not components:
        raise Unreadable(f"{path}: units, die, rows or components missing")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    scale = 1.0 / units
    return [v * scale for v in die], [v * scale for v in core], components


def measure(path, macros, sites):
    die, core, components = read_def(path, macros, sites)
    counts = {"SL": 0, "L": 0, "R": 0}
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, master, placed in components:
        if master not in macros:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF describes")
        macro = macros[master]
        kind = macro["class"]
        width, height = macro["size"]
        if kind.startswith("CORE SPACER"):
            continue
        if not placed:
            unplaced += 1
        if kind.startswith("BLOCK"):
            macro_area += width * height
            continue
        cell_area += width * height
        if kind.startswith("CORE WELLTAP"):
            continue
        threshold = THRESHOLD.search(master)
        if not threshold:
            raise Unreadable(f"{path}: cannot tell the threshold of {master}")
        counts[threshold.group(1)] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {
        "die": die,
        "core": core,
        "counts": counts,
        "utilization": (cell_area + macro_area) / core_area,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "core_area": core_area,
        "unplaced": unplaced,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    try:
        macros, sites = read_lef(arguments.lef)
        floorplan = measure(arguments.floorplan, macros, sites)
        final = measure(arguments.final, macros, sites)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"OUTLINE FAIL: {error}")
        return 1

    rows = []

    def judge(name, figure, limit, passed):
        rows.append((name, figure, limit, "PASS" if passed else "FAIL"))

    counts = final["counts"]
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    judge("SLVT share of placed cells", f"{100 * share:.1f}% ({counts['SL']} of {cells})",
          f"<= {100 * SLVT_LIMIT:.0f}%", cells > 0 and share <= SLVT_LIMIT)
    judge("LVT and RVT cells", f"{counts['L']} LVT, {counts['R']} RVT", "", True)

    low = TARGET_UTILIZATION - UTILIZATION_TOLERANCE
    high = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    judge("utilization at floorplan", f"{100 * floorplan['utilization']:.1f}%",
          f"{100 * low:.0f}% to {100 * high:.0f}%", low <= floorplan["utilization"] <= high)
    judge("utilization final", f"{100 * final['utilization']:.1f}%", "reported", True)
    judge("unplaced cells final", f"{final['unplaced']}", "0", final["unplaced"] == 0)

    for label, box in (("die", final["die"]), ("core", final["core"])):
        width = box[2] - box[0]
        height = box[3] - box[1]
        aspect = width / height
        judge(f"{label} outline", f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1",
              f"{TARGET_ASPECT} +- {ASPECT_TOLERANCE}", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE)
    judge("outline unchanged since floorplan", "yes" if floorplan["die"] == final["die"] else "no",
          "yes", floorplan["die"] == final["die"] and floorplan["core"] == final["core"])

    print("Outline and cells of icefall_ndp (fill and decap cells excluded, taps excluded from the share)")
    print(f"{'item':36} {'figure':32} {'limit':14} verdict")
    for name, figure, limit, verdict in rows:
        print(f"{name:36} {figure:32} {limit:14} {verdict}")
    failures = sum(1 for row in rows if row[3] == "FAIL")
    if failures:
        print(f"OUTLINE FAIL: {failures} of {len(rows)} items missed")
        return 1
    print("OUTLINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
