"""Writes two small layouts for the strict antenna check: one gate on 300 um
of Metal2 whose diode is joined only through Metal3 (must fail on Metal2),
and the same gate with the diode joined by Via1 under the wire (must pass).

Usage: python3 tests/cases/antenna_case.py OUTDIR
"""

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def layout(name, joined):
    top = db.Layout()
    top.dbu = 0.001
    cell = top.create_cell(name)

    def box(layer, left, bottom, right, top_edge):
        index = top.layer(*layer)
        cell.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    # gate of 0.2 um2, its poly contact and Metal1 pad
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.7)
    box(GATPOLY, 0.8, 1.3, 1.2, 1.7)
    box(CONT, 0.92, 1.42, 1.08, 1.58)
    box(METAL1, 0.8, 1.3, 1.2, 1.7)
    box(VIA1, 0.905, 1.405, 1.095, 1.595)

    # 120 um2 of Metal2, a ratio of 600
    box(METAL2, 0.8, 1.3, 301.0, 1.7)

    # a diode of 1 um2 near the wire's far end
    box(ACTIV, 300.0, 5.0, 301.0, 6.0)
    box(CONT, 300.42, 5.42, 300.58, 5.58)
    box(METAL1, 300.0, 1.3, 301.0, 6.0)
    if joined:
        box(VIA1, 300.405, 1.405, 300.595, 1.595)
    else:
        box(VIA1, 300.405, 5.405, 300.595, 5.595)
        box(METAL2, 300.0, 5.0, 301.0, 6.0)
        box(VIA2, 300.405, 5.405, 300.595, 5.595)
        box(METAL3, 300.0, 1.3, 301.0, 6.0)
        box(VIA2, 300.405, 1.405, 300.595, 1.595)
    return top


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    layout("antenna_late_diode", False).write(os.path.join(out, "antenna_late_diode.gds"))
    layout("antenna_joined_diode", True).write(os.path.join(out, "antenna_joined_diode.gds"))


if __name__ == "__main__":
    main()
