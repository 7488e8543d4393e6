# Faulty layout for the antenna check

import os
import sys

import klayout.db as db

cell_gds, out_file = sys.argv[1:3]

# Take one inverter from the kit's cell layouts
cells = db.Layout()
cells.read(cell_gds)
layout = db.Layout()
layout.dbu = cells.dbu
top = layout.create_cell("antenna_fault")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(cells.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# Draw a long Metal1 wire onto the input pin, with no diode on the net
# Pin A lies at x 0.31 to 0.625 um, y 1.52 to 1.85 um in the inverter.
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(-400000, 1520, 625, 1850))
layout.write(out_file)
print(f"bad antenna: wrote {out_file}, a 400 um Metal1 wire on the input of sg13g2_inv_1")
