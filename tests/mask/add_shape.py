# ==============================================================================
# add_shape.py : GDS copy with one box added to a cell
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one box added to a cell.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--layer", default="10/0", help="GDS layer/datatype of the box")
parser.add_argument("--size", type=float, default=2.0, help="box side in um")
parser.add_argument("--cell", help="cell to draw in, by default the top cell")
arguments = parser.parse_args()

match = re.fullmatch(r"(\d+)/(\d+)", arguments.layer)
if not match:
    sys.exit("add_shape: layer %r is not layer/datatype" % arguments.layer)

layout = db.Layout()
layout.read(arguments.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("add_shape: %s has %d top cells" % (arguments.source, len(tops)))
cell = layout.cell(arguments.cell) if arguments.cell else tops[0]
if cell is None:
    sys.exit("add_shape: %s holds no cell %s" % (arguments.source, arguments.cell))

# Box at the middle of the cell
center = cell.dbbox().center()
half = arguments.size / 2
box = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)
cell.shapes(layout.layer(int(match[1]), int(match[2]))).insert(box)
layout.write(arguments.copy)
print("add_shape: %s box %s on %s added, written to %s" % (cell.name, box, arguments.layer, arguments.copy))
