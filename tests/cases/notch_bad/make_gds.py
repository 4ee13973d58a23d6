"""Write a small GDS that the notch check must fail.

Top cell NOTCH_BAD is 200 x 200 um with its notch at (100, 100) to (200, 200):
  - a boundary rectangle (189/4) over the whole 200 x 200 um, which the check
    is told to allow;
  - a Metal1 rail (8/0) along the notch's south edge, 0.44 um wide and centred
    on it, so that 0.22 um of it lies inside the notch: the check must flag it;
  - a Metal2 plate (10/0) that ends exactly on the notch's west edge: it only
    touches the notch, and the check must not flag it;
  - an Activ box (1/0) inside the notch, in a subcell placed by an instance:
    the check must find it through the hierarchy.

Run: python3 make_gds.py OUT.gds  (needs the klayout Python module)
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("NOTCH_BAD")
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 200, 200))
top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 99.78, 150, 100.22))
top.shapes(layout.layer(10, 0)).insert(db.DBox(50, 50, 100, 150))
inner = layout.create_cell("INNER")
inner.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 2, 2))
top.insert(db.DCellInstArray(inner.cell_index(), db.DTrans(db.DVector(150, 150))))
layout.write(sys.argv[1])
