# Layout stream check

import os
import re
import sys

import pya

design = os.environ["VIEWS_TOP"]
gds_file = os.environ["VIEWS_GDS"]
lef_file = os.environ["VIEWS_LEF"]
map_file = os.environ["VIEWS_MAP"]
chip_layers = os.environ["VIEWS_CHIP_LAYERS"].split()
name = os.path.basename(gds_file)
failures = []
print(f"views: reading {gds_file}")

# Read the stream
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"views: FAIL {name}: can't be read, {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, not {design} alone")

# Compare the outline with the abstract
with open(lef_file) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if not size:
    failures.append(f"{lef_file} gives no size")
width = height = 0.0
if layout.has_cell(design):
    top = layout.cell(design)
    box = top.dbbox()
    width, height = box.width(), box.height()
    if size and (abs(width - float(size[1])) > 0.005 or abs(height - float(size[2])) > 0.005):
        failures.append(f"outline {width:.2f} x {height:.2f} um, the abstract {size[1]} x {size[2]} um")

    # Count shapes on the chip's layers
    # Every purpose of such a layer in the map counts, pins and fill too.
    numbers = {}
    with open(map_file) as mapping:
        for line in mapping:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in chip_layers:
                numbers[(int(fields[2]), int(fields[3]))] = fields[0]
    for layer in chip_layers:
        if layer not in numbers.values():
            failures.append(f"{map_file} has no {layer}")
    for info in layout.layer_infos():
        layer = numbers.get((info.layer, info.datatype))
        if layer:
            shapes = 0
            shapes_left = top.begin_shapes_rec(layout.layer(info))
            while not shapes_left.at_end():
                shapes += 1
                shapes_left.next()
            if shapes:
                failures.append(f"{shapes} shapes on {layer} {info.layer}/{info.datatype}, which belongs to the chip")

# Report the verdict
for failure in failures:
    print(f"views: FAIL {name}: {failure}")
if failures:
    sys.exit(1)
print(f"views: {name} loaded, top cell {design} {width:.2f} x {height:.2f} um, "
      f"{layout.cells()} cells, {len(layout.layer_infos())} layers, none on {' '.join(chip_layers)}")
