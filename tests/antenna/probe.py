"""Writes two small layouts for the strict antenna deck: a gate under 59 um2 of Metal1 (ratio above
450), alone in probe_bad.gds and joined on Metal1 to a 4 um2 diffusion in probe_good.gds.

Usage: probe.py FOLDER
"""
import sys

import klayout.db as db

# layer numbers of the kit's layout: Activ, GatPoly, Cont, Metal1
ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.5, 1.03, 3)    # a gate of 0.13 x 1 um
    box(CONT, 0.88, 2.2, 1.04, 2.36)    # on the poly beyond the active area
    box(METAL1, 0.5, 2, 60, 3)
    if diode:
        box(ACTIV, 50, 0, 52, 2)
        box(CONT, 50.5, 0.5, 50.66, 0.66)
        box(METAL1, 50, 0, 52, 3)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    write(f"{sys.argv[1]}/probe_bad.gds", False)
    write(f"{sys.argv[1]}/probe_good.gds", True)
