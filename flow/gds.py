# ==============================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ==============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
macros = os.environ["MACROS"].split()
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# ------------------------------------------------------------------------------
# Placed and routed design
# ------------------------------------------------------------------------------
# Cells are read from the DEF as empty shells and filled from their own GDS
# below, so the LEF abstracts leave no shapes of their own. Pins and labels
# go to the kit's pin and text datatypes by its layer map.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_pin_names = True

layout = db.Layout()
layout.read(def_file, options)

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
cell_layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
               [os.path.join(platform, "gds", macro + ".gds") for macro in macros]
for path in cell_layouts:
    layout.read(path)

# The SRAM layouts hold placeholder bit-cell views that are empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = []
for cell in layout.each_cell():
    if cell.name == top or cell.name.startswith("VIA_") or placeholder.match(cell.name):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    sys.exit("gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
# Library cells that the design does not use stand as extra top cells.
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit("gds: top cells %s, expected only %s" % (top_cells, top))
layout.write(gds_file)
print("gds: %s written, %d cells" % (gds_file, layout.cells()))
