"""A top GDS whose eight slices are empty cells: views_empty_slice.py OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("egress_merger")
slice_cell = layout.create_cell("link_slice")
for index in range(8):
    shift = db.Trans(0, False, (index % 2) * 210000, (index // 2) * 95000)
    top.insert(db.CellInstArray(slice_cell.cell_index(), shift))
layout.write(sys.argv[1])
