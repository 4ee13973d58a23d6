"""Write a small GDS that the wide-line space check must fail.

Top cell WIDE_BAD holds, in um:
  - A, Metal5 (67/0): a 2 um strap and a 2.0 x 0.62 um pad 0.22 um above it,
    over a run of 2.0 um: the check must flag M5.e at (6.00, 2.11);
  - B, Metal3 (30/0), in subcell INNER placed at (100, 0): two 0.5 um lines
    0.22 um apart over 3 um: the check must flag M3.e at (1.50, 0.61) in INNER,
    through the hierarchy;
  - C, Metal1 (8/0): two 0.44 um rails 0.20 um apart over 5 um, which the plain
    Metal1 space allows: the check must flag M1.e at (2.50, 20.54);
  - D, Metal5: the same strap and pad as A, but 0.24 um apart: not flagged;
  - E, Metal5: a 1.0 um wide pad 0.22 um above a strap, a run of exactly
    1.0 um, where the rule asks more than 1.0 um: not flagged;
  - F, Metal4 (50/0): two 0.2 um lines 0.22 um apart over 5 um, neither of
    them wide: not flagged;
  - G, Metal2 (10/0): a lone plate, so that every metal holds a shape.

Run: python3 make_gds.py OUT.gds  (needs the klayout Python module)
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("WIDE_BAD")
metal1, metal2, metal3, metal4, metal5 = (layout.layer(n, 0) for n in (8, 10, 30, 50, 67))

top.shapes(metal5).insert(db.DBox(0, 0, 20, 2))          # A
top.shapes(metal5).insert(db.DBox(5, 2.22, 7, 2.84))
inner = layout.create_cell("INNER")                         # B
inner.shapes(metal3).insert(db.DBox(0, 0, 3, 0.5))
inner.shapes(metal3).insert(db.DBox(0, 0.72, 3, 1.22))
top.insert(db.DCellInstArray(inner.cell_index(), db.DTrans(db.DVector(100, 0))))
top.shapes(metal1).insert(db.DBox(0, 20, 5, 20.44))      # C
top.shapes(metal1).insert(db.DBox(0, 20.64, 5, 21.08))
top.shapes(metal5).insert(db.DBox(30, 0, 50, 2))         # D
top.shapes(metal5).insert(db.DBox(35, 2.24, 37, 2.86))
top.shapes(metal5).insert(db.DBox(60, 0, 80, 2))         # E
top.shapes(metal5).insert(db.DBox(65, 2.22, 66, 2.84))
top.shapes(metal4).insert(db.DBox(0, 10, 5, 10.2))       # F
top.shapes(metal4).insert(db.DBox(0, 10.42, 5, 10.62))
top.shapes(metal2).insert(db.DBox(0, 30, 5, 35))         # G
layout.write(sys.argv[1])
