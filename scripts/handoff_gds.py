#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_gds.py
# Pin shapes drawn as metal in the hand-off GDS
# ----------------------------------------------------------------------

"""Copies the top cell's pin shapes onto the drawing datatype.

The layout's GDS carries each port's shape on the pin datatype (16) of
its metal, and the drawn metal under it can stop short of the die edge.
A chip wire that ends on the pin's outer edge would then be open, so the
hand-off GDS draws every pin shape as metal (datatype 20) too.
"""

import sys

import klayout.db as kdb

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_gds.py IN.gds OUT.gds")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("handoff_gds: %d top cells in %s" % (len(tops), sys.argv[1]))
    top = tops[0]
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    if copied == 0:
        raise SystemExit("handoff_gds: no pin shape found in %s" % sys.argv[1])
    layout.write(sys.argv[2])
    print("handoff_gds: %d pin shapes drawn in %s" % (copied, top.name))


if __name__ == "__main__":
    main()
