# ==============================================================================
# latchup_fault.py : a small layout that breaks LU.c
# ==============================================================================
# One PMOS in an NWell whose source abuts an N+ tie (Activ outside pSD) of
# 17 um with no contact of its own: the tie reaches far beyond the 6 um that
# LU.c allows from the source's contact. Layers by the kit's numbers: Activ
# 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, NWell 31/0. Usage: latchup_fault.py
# OUT_GDS TOP

import sys

import klayout.db as db


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: latchup_fault.py OUT_GDS TOP")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(argv[2])

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(layer, 0)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    box(31, -2.0, -1.0, 24.0, 7.0)   # NWell
    box(1, 0.0, 2.0, 20.0, 4.0)      # Activ: drain, channel, source and tie
    box(5, 1.0, 1.0, 1.5, 5.0)       # GatPoly across the Activ
    box(14, -1.0, 1.0, 3.0, 5.0)     # pSD over drain, gate and source
    box(6, 0.3, 2.92, 0.46, 3.08)    # drain contact
    box(6, 2.0, 2.92, 2.16, 3.08)    # source contact; the tie from x = 3 has none
    layout.write(argv[1])


if __name__ == "__main__":
    main(sys.argv)
