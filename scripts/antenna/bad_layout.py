"""Writes a layout that breaks the antenna rule, for the check's own test.

One transistor gate (GatPoly over Activ, 0.13 um by 1 um) is joined through a
contact to a Metal1 plate of 40 um by 40 um, a ratio of about 12,300 against
the limit of 200, and nothing else is on the net. Layer numbers are the
kit's: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0.

Usage: python3 bad_layout.py OUT.gds"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    box(1, 0.0, 0.0, 1.0, 1.0)          # Activ
    box(5, 0.435, -0.3, 0.565, 2.0)     # GatPoly across it, out to a landing
    box(5, 0.3, 1.5, 0.7, 2.0)          # poly landing for the contact
    box(6, 0.41, 1.66, 0.57, 1.82)      # Cont
    box(8, 0.0, 1.5, 40.0, 41.5)        # Metal1 plate over the contact
    layout.write(argv[1])


if __name__ == "__main__":
    main(sys.argv)
