# GDS of the routed design, from its DEF and the cell layouts of the kit
#
# klayout -zz -rd def_file=DEF -rd lef_files="A.lef B.lef" -rd gds_files="A.gds"
#     -rd tech_file=LYT -rd allow_empty=REGEX -rd out_file=GDS -r flow/gds.py

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its via definitions with only a warning. The
# LEF files are given here with their full paths instead.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Drop the LEF views of the library cells and keep the vias of the DEF, so
# that each cell takes its layout from the GDS files alone.
masters = set()
for lef in lef_files.split():
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, cell_options)
    print(f"gds: merged {gds}")

# Every placed cell needs a layout, apart from the macros that ship none
allowed = re.compile(allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, allowed")
        else:
            empty.append(cell.name)
if empty:
    print(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty))}")
    sys.exit(1)

# Cells of the GDS files that the design does not use stay out
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(out_file)
print(f"gds: wrote {out_file}, {len(used)} cells")
