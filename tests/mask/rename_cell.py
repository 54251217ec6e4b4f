# ==============================================================================
# rename_cell.py : GDS copy with one cell renamed
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one cell renamed.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--cell", default="VIA_Via2_YX")
parser.add_argument("--name", default="VIA_Via2_YX_renamed")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
cell = layout.cell(arguments.cell)
if cell is None:
    sys.exit("rename_cell: %s holds no cell %s" % (arguments.source, arguments.cell))
if layout.cell(arguments.name) is not None:
    sys.exit("rename_cell: %s already holds a cell %s" % (arguments.source, arguments.name))
cell.name = arguments.name
layout.write(arguments.copy)
print("rename_cell: %s renamed to %s, written to %s" % (arguments.cell, arguments.name, arguments.copy))
