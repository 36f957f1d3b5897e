"""The kit's recommended TopMetal2 rule TM2.bR on a GDS.

SG13G2 layout rules, 5.25 TopMetal2: the space between TopMetal2 lines is
at least 5.0 um where at least one of them is wider than 5.0 um and they
run side by side for more than 50 um (TM2.b alone asks 2.0 um). The
signoff command's deck run does not judge this rule. The kit's KLayout
deck writes it as a separation between TopMetal2 and its own wide part;
run with its topmetal2 table and the recommended rules on the case
tm2_bars_close of tests/cases/tm2_wide_space_case.py (two 8 um bars 2 um
apart), in KLayout 0.30.8, it wrote no TM2.bR marker. Here the rule is a space
check on the merged TopMetal2 (134/0) with a projection of more than
50 um, kept where one of the two edges bounds the wide part (the layer
shrunk and grown by 2.5 um) over more than 50 um.

Usage: python3 scripts/tm2_wide_space.py GDS TOPCELL
Prints one PASS or FAIL line, and a line for each of the first 20 places.
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, topcell = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL tm2_wide_space: {path} can't be read: {error}")
        return 1
    cell = layout.cell(topcell)
    if cell is None:
        print(f"FAIL tm2_wide_space: {path} has no cell {topcell}")
        return 1
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        print(f"FAIL tm2_wide_space: {path} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 1
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL tm2_wide_space: {topcell} has no TopMetal2 shape")
        return 1
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    run = round(RUN_UM / dbu)
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None, run + 1, None)

    def bounds_wide(edge):
        return (db.Edges([edge]) & wide_edges).length() > run

    places = []
    for pair in pairs.each():
        if bounds_wide(pair.first) or bounds_wide(pair.second):
            box = pair.bbox()
            places.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                           max(pair.first.length(), pair.second.length()) * dbu))
    places.sort()
    summary = (f"{metal.count()} TopMetal2 polygons, {wide.count()} wide parts; "
               f"TM2.bR: {SPACE_UM} um beside a line wider than {WIDE_UM} um over a run of more than {RUN_UM} um")
    if places:
        print(f"FAIL tm2_wide_space: {topcell}: {len(places)} place(s) under the rule's space; {summary}")
        for x, y, gap, length in places[:20]:
            print(f"  at ({x:.2f}, {y:.2f}): {gap:.2f} um over {length:.2f} um")
        return 1
    print(f"PASS tm2_wide_space: {topcell}: 0 places; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
