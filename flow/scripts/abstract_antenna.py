"""Gate areas for the inputs of a partition's abstract.

write_abstract_lef gives the pins no antenna values, so the top's antenna
checks would pass any wire that runs into the partition. We give each input
max(G - A / RATIO, FLOOR * G): G is the gate area behind the pin and A the
partition's own wire on its net (routed length times WIRE_WIDTH and
WIRE_FACTOR), so that top wire within the limit keeps the pin's gates within
it in the GDS. A goes into the gate area because OpenROAD's antenna checker
ignores ANTENNAPARTIALMETALAREA on a macro's pin. Diodes inside are not
counted, since the top can't see which metal joins them.
"""

import re
import sys

import odb

RATIO = 200.0
WIRE_WIDTH = 0.2
WIRE_FACTOR = 1.25
FLOOR = 0.1


def fail(message):
    print(f"abstract_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return sum(area for area, _layer in model.getGateArea())


def pin_areas(block, dbu):
    """Each input bterm's name -> (G, wire length in um, A, figure, floored)."""
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT":
            continue
        net = bterm.getNet()
        if net is None:
            continue
        gates = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() == "INPUT":
                gates += gate_area(mterm)
        if gates <= 0.0:
            continue
        wire = net.getWire()
        length = wire.getLength() / dbu if wire is not None else 0.0
        metal = length * WIRE_WIDTH * WIRE_FACTOR
        figure = gates - metal / RATIO
        floored = figure < gates * FLOOR
        if floored:
            figure = gates * FLOOR
        areas[bterm.getName()] = (gates, length, metal, figure, floored)
    return areas


def write_lef(bare, out, areas):
    """Insert the figures after each pin's DIRECTION line."""
    lines = open(bare).read().split("\n")
    result = []
    pin = None
    seen = set()
    lef_pins = set()
    for line in lines:
        result.append(line)
        start = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if start:
            pin = start.group(1)
            lef_pins.add(pin)
            continue
        if pin is None:
            continue
        if re.match(r"^\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
            continue
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;\s*$", line) and pin in areas:
            if pin in seen:
                fail(f"pin {pin} has two DIRECTION lines in {bare}")
            indent = re.match(r"^(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA {areas[pin][3]:.4f} ;")
            seen.add(pin)
    missing = sorted(set(areas) - seen)
    if missing:
        fail(f"{len(missing)} input pins with gates have no INPUT pin block in {bare}: {' '.join(missing[:10])}")
    if not lef_pins:
        fail(f"no PIN block read in {bare}")
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    return lef_pins


def main():
    if len(sys.argv) != 5:
        fail("usage: abstract_antenna.py ODB BARE_LEF LEF REPORT")
    odb_path, bare, out, report = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    areas = pin_areas(block, dbu)
    if not areas:
        fail(f"no input of {block.getName()} reaches a gate")
    lef_pins = write_lef(bare, out, areas)
    db_pins = {bterm.getName() for bterm in block.getBTerms()}
    stray = sorted(lef_pins - db_pins)
    if stray:
        fail(f"{len(stray)} LEF pins not in the database: {' '.join(stray[:10])}")
    floored = sorted(name for name, entry in areas.items() if entry[4])
    with open(report, "w") as handle:
        handle.write(f"# ANTENNAGATEAREA of {block.getName()}'s inputs: max(G - A/{RATIO:g}, {FLOOR:g} G), "
                     f"A = wire length x {WIRE_WIDTH:g} um x {WIRE_FACTOR:g}\n")
        handle.write(f"inputs with a gate area: {len(areas)}\n")
        handle.write(f"inputs at the floor: {len(floored)}\n")
        handle.write(f"smallest figure: {min(entry[3] for entry in areas.values()):.4f} um2\n")
        handle.write("# pin  G (um2)  wire (um)  A (um2)  ANTENNAGATEAREA (um2)  floor\n")
        for name in sorted(areas):
            gates, length, metal, figure, low = areas[name]
            handle.write(f"{name} {gates:.4f} {length:.1f} {metal:.2f} {figure:.4f}{' floor' if low else ''}\n")
    print(f"abstract_antenna: {len(areas)} inputs given a gate area, {len(floored)} at the floor; {out}")


main()
