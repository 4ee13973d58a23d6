"""Write a small GDS that the strict antenna check must fail.

Cell ANTENNA_BAD holds four gates, each of 0.5 um2 with a 0.36 um2 Metal1 pad:
  - gate A, on a 40 x 40 um Metal2 plate (a ratio of about 3,200 against the
    rule's 200), has no diode at all;
  - gate B, on the same plate, has a diode that only a Metal3 bridge joins to
    the plate. The kit's antenna deck counts that diode for every layer, while
    the strict copy counts it only from Metal3 up, and so must flag gate B at
    Metal2;
  - gate C, on a 10 x 10.1 um plate, has a cumulative Metal2 ratio of 202.7,
    just above the limit, which the check must flag;
  - gate D, on a 10 x 9.8 um plate, has a ratio of 196.7, just below it,
    which the check must not flag.

Run: python3 make_gds.py OUT.gds  (needs the klayout Python module)
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, PSD, VIA1, VIA2, METAL3, NWELL, RECOG_DIODE = (
    (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (14, 0), (19, 0), (29, 0), (30, 0), (31, 0), (99, 31))


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, x, width=40.0, height=40.0):
    """An nMOS-like gate: 0.5 um poly over 1 um of Activ, a contact on the poly
    beside it, and a Metal1 pad under a Via1 to a Metal2 plate of the given
    size."""
    box(cell, layout, ACTIV, x, 0, x + 1.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.25, -0.5, x + 0.75, 2.5)
    box(cell, layout, CONT, x + 0.34, 1.9, x + 0.5, 2.06)
    box(cell, layout, METAL1, x + 0.2, 1.8, x + 0.8, 2.4)
    box(cell, layout, VIA1, x + 0.4, 2.1, x + 0.59, 2.29)
    box(cell, layout, METAL2, x, 2.0, x + width, 2.0 + height)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ANTENNA_BAD")
    gate(cell, layout, 0.0)
    gate(cell, layout, 60.0)
    # Gate B's diode: p+ Activ in an NWell, under the diode recognition layer,
    # joined to the plate only through Metal3
    dx = 110.0
    box(cell, layout, NWELL, dx - 1.0, -1.0, dx + 3.0, 3.0)
    box(cell, layout, ACTIV, dx, 0, dx + 2.0, 2.0)
    box(cell, layout, PSD, dx - 0.3, -0.3, dx + 2.3, 2.3)
    box(cell, layout, RECOG_DIODE, dx - 0.1, -0.1, dx + 2.1, 2.1)
    box(cell, layout, CONT, dx + 0.9, 0.9, dx + 1.06, 1.06)
    box(cell, layout, METAL1, dx + 0.7, 0.7, dx + 1.3, 1.3)
    box(cell, layout, VIA1, dx + 0.9, 0.9, dx + 1.09, 1.09)
    box(cell, layout, METAL2, dx + 0.6, 0.6, dx + 1.4, 1.4)
    box(cell, layout, VIA2, dx + 0.9, 0.9, dx + 1.09, 1.09)
    box(cell, layout, VIA2, 99.0, 40.0, 99.19, 40.19)
    box(cell, layout, METAL3, 98.8, 0.6, dx + 1.4, 40.4)
    gate(cell, layout, 200.0, 10.0, 10.1)
    gate(cell, layout, 260.0, 10.0, 9.8)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
