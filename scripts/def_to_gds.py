import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()]
cell_gds = [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split()

# The kit's layer map and DEF options come from the flow's technology file.
# Its LEF list is relative to the DEF's folder, so the LEFs are named here by full path instead.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells read from LEF hold abstracts only; their contents are replaced by the drawn layouts of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Library cells that the design does not use are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0:
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Pin shapes of the top are drawn on datatype 16 only; a copy on datatype 20 lets wires above reach them.
copied = 0
for number in range(67, 73):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"{gds_file}: top {top.name}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
