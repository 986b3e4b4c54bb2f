"""Writes a layout that breaks the antenna rule, for the check's own test.

Three transistor gates, each GatPoly over Activ of 0.13 um by 1 um (0.13
um2), are each joined through a contact to a Metal1 plate of their own,
with nothing else on their nets: a plate of 40 by 40 um (ratio about
12,300), one of 28.73 um2 (ratio 221, over the 220 that may stand) and one
of 27.30 um2 (ratio 210, which may stand), against the limit of 200. Layer
numbers are the kit's: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0.

Usage: python3 bad_layout.py OUT.gds"""
import sys

import klayout.db as db

# x offset of each gate and the size of its Metal1 plate (um)
GATES = [(0.0, 40.0, 40.0), (100.0, 4.0, 7.1825), (200.0, 4.0, 6.825)]


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    for x, width, height in GATES:
        box(1, x, 0.0, x + 1.0, 1.0)                  # Activ
        box(5, x + 0.435, -0.3, x + 0.565, 2.0)       # GatPoly across it, out to a landing
        box(5, x + 0.3, 1.5, x + 0.7, 2.0)            # poly landing for the contact
        box(6, x + 0.41, 1.66, x + 0.57, 1.82)        # Cont
        box(8, x, 1.5, x + width, 1.5 + height)       # Metal1 plate over the contact
    layout.write(argv[1])


if __name__ == "__main__":
    main(sys.argv)
