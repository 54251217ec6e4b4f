# ==============================================================================
# move_cell.py : GDS copy with one standard cell moved
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one standard-cell instance of the top cell moved.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--cell", default="sg13g2_inv_1", help="library cell of the instance to move")
parser.add_argument("--step", type=float, default=0.48, help="move to the east in um (one site)")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("move_cell: %s has %d top cells" % (arguments.source, len(tops)))
top = tops[0]

# Lowest, then westmost instance of the cell
library_cell = layout.cell(arguments.cell)
if library_cell is None:
    sys.exit("move_cell: %s holds no cell %s" % (arguments.source, arguments.cell))
candidates = [inst for inst in top.each_inst() if inst.cell_index == library_cell.cell_index()]
if not candidates:
    sys.exit("move_cell: %s has no instance of %s" % (top.name, arguments.cell))
inst = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))

before = inst.dcplx_trans.disp
inst.transform(db.DTrans(arguments.step, 0.0))
after = inst.dcplx_trans.disp
layout.write(arguments.copy)
print("move_cell: %s %s moved from (%.3f, %.3f) to (%.3f, %.3f) um, written to %s" % (
    top.name, arguments.cell, before.x, before.y, after.x, after.y, arguments.copy))
