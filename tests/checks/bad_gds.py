# Faulty copies of the final layout for the layer XOR

import argparse
import re
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a faulty copy of a layout.")
parser.add_argument("--fault", choices=("moved", "metal2", "unnamed"), required=True)
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--top", default="nizwa_tx")
parser.add_argument("--cell-lef", type=Path, required=True, help="the kit's cell abstracts, for the site width")
parser.add_argument("--output", type=Path, required=True)
options = parser.parse_args()

layout = db.Layout()
layout.read(str(options.gds))
top = layout.cell(options.top)
per_unit = round(1 / layout.dbu)

if options.fault == "moved":
    # Move the lowest, leftmost inverter right by one site
    site = re.search(r"SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY", options.cell_lef.read_text(), re.S)
    step = round(float(site[1]) * per_unit)
    inverters = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv_")]
    instance = min(inverters, key=lambda each: (each.trans.disp.y, each.trans.disp.x))
    before = instance.trans
    instance.transform(db.Trans(step, 0))
    print(f"bad gds: {instance.cell.name} at {before.disp.x / per_unit:.3f}, {before.disp.y / per_unit:.3f} um "
          f"moved right by one site of {step / per_unit:.2f} um")
elif options.fault == "unnamed":
    # Add one box on a layer that the kit does not name
    top.shapes(layout.layer(240, 7)).insert(db.Box(0, 0, per_unit, per_unit))
    print("bad gds: box added on layer 240/7")
else:
    # Add one Metal2 box, 1 um by 0.2 um, at least 0.2 um from any drawn Metal2
    drawing = layout.layer(10, 0)
    outline = top.bbox()
    margin = per_unit // 5
    box = None
    points = ((column, row) for row in range(1, 50) for column in range(1, 50))
    for column, row in points:
        x = outline.left + outline.width() * column // 50
        y = outline.bottom + outline.height() * row // 50
        candidate = db.Box(x, y, x + per_unit, y + margin)
        if top.begin_shapes_rec_touching(drawing, candidate.enlarged(margin, margin)).at_end():
            box = candidate
            break
    if box is None:
        raise SystemExit("bad gds: no free place for a Metal2 box")
    top.shapes(drawing).insert(box)
    print(f"bad gds: Metal2 box added at {box.left / per_unit:.3f}, {box.bottom / per_unit:.3f} to "
          f"{box.right / per_unit:.3f}, {box.top / per_unit:.3f} um")

options.output.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(options.output))
print(f"bad gds: wrote {options.output}")
