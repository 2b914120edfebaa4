# Reads the hand-off GDS back: one top cell, diveq, whose outline is the abstract's size
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["diveq"]:
    print(f"FAIL gds/top: top cells {tops}, expected diveq")
    sys.exit(1)
box = layout.top_cell().dbbox()
want = (float(width), float(height))
print(f"gds: diveq {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {layout.cells()} cells")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - want[0]) > 1e-3 or abs(box.top - want[1]) > 1e-3:
    print(f"FAIL gds/outline: not 0 0 {want[0]} {want[1]}")
    sys.exit(1)
