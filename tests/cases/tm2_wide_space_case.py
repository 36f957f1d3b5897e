"""Writes small layouts for the TopMetal2 wide-space check
(scripts/tm2_wide_space.py), each two TopMetal2 bars side by side. The
recommended rule TM2.bR asks 5.0 um beside a line wider than 5.0 um over a
parallel run of more than 50 um; TM2.b alone asks 2.0 um.

  tm2_bars_close     8 and 8 um wide, 100 um long, 2.0 um apart: must fail
  tm2_wide_narrow    8 and 3 um wide, 100 um long, 2.0 um apart: must fail
  tm2_bars_apart     8 and 8 um wide, 100 um long, 5.0 um apart: must pass
  tm2_narrow_close   4 and 4 um wide, 100 um long, 2.0 um apart: must pass
  tm2_short_close    8 and 8 um wide, 40 um long, 2.0 um apart: must pass

Usage: python3 tests/cases/tm2_wide_space_case.py OUTDIR
"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
CASES = (
    ("tm2_bars_close", 8.0, 8.0, 100.0, 2.0),
    ("tm2_wide_narrow", 8.0, 3.0, 100.0, 2.0),
    ("tm2_bars_apart", 8.0, 8.0, 100.0, 5.0),
    ("tm2_narrow_close", 4.0, 4.0, 100.0, 2.0),
    ("tm2_short_close", 8.0, 8.0, 40.0, 2.0),
)


def layout(name, lower, upper, length, gap):
    top = db.Layout()
    top.dbu = 0.001
    cell = top.create_cell(name)
    index = top.layer(*TOPMETAL2)
    cell.shapes(index).insert(db.DBox(0.0, 0.0, length, lower))
    cell.shapes(index).insert(db.DBox(0.0, lower + gap, length, lower + gap + upper))
    return top


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, lower, upper, length, gap in CASES:
        layout(name, lower, upper, length, gap).write(os.path.join(sys.argv[1], name + ".gds"))


if __name__ == "__main__":
    main()
