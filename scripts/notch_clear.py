#!/usr/bin/env python3
"""Check that a GDS puts no shape inside the notch.

The notch belongs to the beam-steering controller, so the top may put no
shape there on any layer. The check reads the merged GDS, takes every shape
of every layer under the top cell, the cells' own shapes included, clips it
to the notch's box, and fails on any area that is left. Shapes that only
touch the notch's edges leave no area and pass. Layers named with --allow
(the boundary layer, whose one rectangle covers the bounding box) are listed
and not judged.

    notch_clear.py --gds TOP.gds --top CELL --box X0 Y0 X1 Y1 [--allow L/D ...]

Needs the klayout Python module. A GDS that cannot be read, a missing top
cell, an empty box or a layout without any shape fails the check.
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"notch_clear: FAIL the klayout Python module cannot be imported ({error})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER/DATATYPE")
    args = parser.parse_args()

    x0, y0, x1, y1 = args.box
    if not (x1 > x0 and y1 > y0):
        print(f"notch_clear: FAIL the notch box ({x0}, {y0}) to ({x1}, {y1}) is empty")
        return 1
    allowed = set()
    for item in args.allow:
        try:
            layer, datatype = (int(part) for part in item.split("/"))
        except ValueError:
            print(f"notch_clear: FAIL '{item}' is not LAYER/DATATYPE")
            return 1
        allowed.add((layer, datatype))

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"notch_clear: FAIL {args.gds} cannot be read: {error}")
        return 1
    if not layout.has_cell(args.top):
        print(f"notch_clear: FAIL {args.gds} has no cell {args.top}")
        return 1
    top = layout.cell(args.top)
    if top.bbox().empty():
        print(f"notch_clear: FAIL cell {args.top} holds no shape")
        return 1

    dbu = layout.dbu
    notch = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
    print(f"notch_clear: {args.gds}, cell {args.top}, notch ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        inside = db.Region(top.begin_shapes_rec_touching(index, notch)) & db.Region(notch)
        inside.merge()
        if inside.is_empty():
            continue
        box = inside.bbox()
        text = (f"layer {info.layer}/{info.datatype}: {inside.count()} shapes inside, "
                f"{inside.area() * dbu * dbu:.3f} um2, from ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if (info.layer, info.datatype) in allowed:
            print(f"notch_clear: allowed {text}")
        else:
            print(f"notch_clear: FAIL {text}")
            failures += 1
    if failures:
        print(f"notch_clear: FAILED, {failures} layers with shapes inside the notch")
        return 1
    print("notch_clear: PASS, no shape inside the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
