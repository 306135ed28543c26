#!/usr/bin/env python3
"""Picture of the spare cells of a layout, from its DEF: macros, other cells as
grey dots, spares coloured by cluster, written as SVG (convert makes the PNG).

Usage: spare_picture.py DEF OUT.svg LEF...
"""
import re
import sys

COLOURS = {
    "return": "#e6194b", "command": "#f58231", "sequencer": "#ffe119",
    "mirrors": "#3cb44b", "store": "#42d4f4", "router": "#4363d8",
    "grid": "#f032e6",
}


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_file, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lefs)
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    scale = 4.0
    width, height = die[2] * scale, die[3] * scale
    shapes, dots, spares = [], [], []
    counts = {}
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = float(x) / units, float(y) / units
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            shapes.append(f'<rect x="{x*scale:.1f}" y="{height-(y+h)*scale:.1f}" width="{w*scale:.1f}" '
                          f'height="{h*scale:.1f}" fill="#cccccc" stroke="#666666"/>')
            continue
        if name.startswith("spare_"):
            cluster = name.split("_")[1]
            counts[cluster] = counts.get(cluster, 0) + 1
            spares.append(f'<circle cx="{x*scale:.1f}" cy="{height-y*scale:.1f}" r="2.2" '
                          f'fill="{COLOURS.get(cluster, "#000000")}"/>')
        else:
            dots.append(f'<rect x="{x*scale:.1f}" y="{height-y*scale:.1f}" width="1" height="1" fill="#b0b0b0"/>')
    legend = []
    for row, (cluster, colour) in enumerate(COLOURS.items()):
        legend.append(f'<circle cx="{width+20}" cy="{30+row*22}" r="6" fill="{colour}"/>'
                      f'<text x="{width+32}" y="{35+row*22}" font-size="16" font-family="DejaVu Sans">{cluster} {counts.get(cluster, 0)}</text>')
    with open(out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width+180:.0f}" height="{height:.0f}">'
                     f'<rect width="100%" height="100%" fill="white"/>'
                     f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>')
        handle.write("".join(shapes + dots + spares + legend))
        handle.write("</svg>\n")
    print(f"spare picture: {sum(counts.values())} spare cells and holders drawn", file=sys.stderr)


if __name__ == "__main__":
    main()
