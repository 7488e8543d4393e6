# GDS merge

import os
import re
import sys

import pya

design = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
tech_file = os.environ["GDS_TECH"]
map_file = os.environ["GDS_MAP"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with the LEFs by absolute path
# Relative LEF paths in a technology file count from the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.abspath(map_file)
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds merge: reading {def_file}")
layout.read(def_file, options)

# Empty the cells that the cell layouts replace
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts
for cell_file in cell_files:
    print(f"gds merge: reading {cell_file}")
    layout.read(cell_file)

# Copy the design alone into a new layout
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Check for cells without a layout and for orphans
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds merge: error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds merge: error: cell {cell.name} is an orphan")
        errors += 1

# Count pin shapes on the pin datatype
pin_shapes = 0
for info in merged.layer_infos():
    if info.datatype == 2:
        pin_shapes += top.shapes(merged.layer(info)).size()
print(f"gds merge: {pin_shapes} pin shapes at the top level")
if pin_shapes == 0:
    print("gds merge: error: the top level has no pin shapes")
    errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"gds merge: wrote {out_file}")
