# ==============================================================================
# strip_macros.py : a copy of a GDS without the kit's SRAM macros
# ==============================================================================
# The kit's macros are taken as right, as sign-off takes them: their
# instances are deleted from the top cell, with every cell that only they
# used. Usage: strip_macros.py IN_GDS OUT_GDS TOP MACRO...

import sys

import klayout.db as db


def main(argv):
    if len(argv) < 5:
        sys.exit("usage: strip_macros.py IN_GDS OUT_GDS TOP MACRO...")
    source, target, top_name, macros = argv[1], argv[2], argv[3], set(argv[4:])
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("strip_macros: FAIL, no cell %s in %s" % (top_name, source))
    deleted = 0
    found = set()
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name in macros:
            found.add(name)
            instance.delete()
            deleted += 1
    missing = sorted(macros - found)
    if missing:
        sys.exit("strip_macros: FAIL, no instance of %s in %s" % (", ".join(missing), source))
    for name in sorted(found):
        layout.prune_cell(layout.cell(name).cell_index(), -1)
    layout.write(target)
    print("strip_macros: %d macro instances of %d macros deleted, %d cells left"
          % (deleted, len(found), layout.cells()))


if __name__ == "__main__":
    main(sys.argv)
