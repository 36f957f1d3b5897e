"""Gate areas for the inputs of a partition's abstract.

write_abstract_lef gives the pins no antenna values, so the top's antenna
checks would pass any wire that runs into the partition. A wire of the
top's joins the pin's gates on each metal layer L where the partition's own
metal up to L joins the pin to a gate and no diode. Over those layers we
take the smallest G_L - A_L / RATIO, where G_L is the gate area and A_L the
partition's metal (layers up to L) that joins the pin, and write it as the
pin's ANTENNAGATEAREA: top wire within the limit against it keeps the gates
within the limit in the GDS. A pin exposed on no layer gets its whole gate
area if the partition joins a gate to it on the pin's own layer, and no
ANTENNAGATEAREA otherwise: the top's checker counts a pin's gate area from
the pin's layer up, so a gate that the partition joins only higher up (with
its diode) would make the top's own gates on the net look better guarded on
the lower layers than they are. OpenROAD's antenna checker ignores
ANTENNAPARTIALMETALAREA on a macro's pin, hence the metal inside the figure.
"""

import re
import sys

import odb

RATIO = 200.0
FLOOR = 0.1
DIODE = "sg13g2_antennanp"

# patches (the decoder gives no size), a generous 0.5 x 0.5 um each
PATCH_AREA = 0.25

Decoder = odb.dbWireDecoder


def fail(message):
    print(f"abstract_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return sum(area for area, _layer in model.getGateArea())


def wire_graph(net, dbu):
    """The net's metal as edges (node, node, layer level, area in um2)."""
    edges = []
    widths = {}
    junctions = {}
    decoder = Decoder()
    decoder.begin(net.getWire())
    layer = None
    current = None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.PATH:
            layer = decoder.getLayer()
            current = None
        elif op in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            x, y, level = junctions[decoder.getJunctionValue()]
            current = (x, y, layer.getRoutingLevel())
            if level != current[2]:
                edges.append(((x, y, level), current, max(level, current[2]), 0.0))
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if op == Decoder.POINT else decoder.getPoint_ext()
            node = (point[0], point[1], layer.getRoutingLevel())
            widths[node[2]] = layer.getWidth()
            if current is not None and node != current:
                width = layer.getWidth()
                length = abs(node[0] - current[0]) + abs(node[1] - current[1])
                edges.append((current, node, node[2], (length + width) * width / dbu / dbu))
            current = node
            junctions[decoder.getJunctionId()] = current
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if op == Decoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if current[2] == bottom.getRoutingLevel() else bottom
            node = (current[0], current[1], layer.getRoutingLevel())
            edges.append((current, node, max(bottom.getRoutingLevel(), top.getRoutingLevel()), 0.0))
            current = node
            junctions[decoder.getJunctionId()] = current
        elif op == Decoder.RECT:
            edges.append((current, current, current[2], PATCH_AREA))

    # The router writes each segment and via as a path of its own, so a
    # point that lies on a segment of its layer is joined to it.
    nodes = {node for first, second, _, _ in edges for node in (first, second)}
    joins = []
    for first, second, level, _ in edges:
        if first == second or first[2] != second[2]:
            continue
        half = widths[first[2]] // 2
        x_low, x_high = sorted((first[0], second[0]))
        y_low, y_high = sorted((first[1], second[1]))
        for node in nodes:
            if node[2] == first[2] and node != first and x_low - half <= node[0] <= x_high + half \
                    and y_low - half <= node[1] <= y_high + half:
                joins.append((first, node, level, 0.0))
    return edges + joins


def root(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def components(edges, level):
    parent = {node: node for first, second, _, _ in edges for node in (first, second)}
    for first, second, edge_level, _ in edges:
        if edge_level <= level:
            a, b = root(parent, first), root(parent, second)
            if a != b:
                parent[a] = b
    return parent


def nodes_in(nodes, box, top_level, bottom_level=0):
    return [node for node in nodes if bottom_level <= node[2] <= top_level
            and box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()]


def pin_level(mterm_or_bterm_boxes):
    levels = [box.getTechLayer().getRoutingLevel() for box in mterm_or_bterm_boxes if box.getTechLayer() is not None]
    return max(levels) if levels else 0


def exposure(bterm, dbu, top_level):
    """(G, figure or None, exposed layers) of one input, or None where the
    routing does not join every input on the net to the pin."""
    net = bterm.getNet()
    edges = wire_graph(net, dbu)
    nodes = {node for first, second, _, _ in edges for node in (first, second)}
    level = pin_level([box for pin in bterm.getBPins() for box in pin.getBoxes()])
    pins = nodes_in(nodes, bterm.getBBox(), level, level)
    loads = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() != "INPUT":
            continue
        reach = pin_level([box for mpin in mterm.getMPins() for box in mpin.getGeometry()])
        matched = nodes_in(nodes, iterm.getBBox(), reach)
        diode = iterm.getInst().getMaster().getName() == DIODE
        loads.append((matched, diode, 0.0 if diode else gate_area(mterm)))

        # the router may pass through a cell's pin, which joins its points
        for node in matched[1:]:
            edges.append((matched[0], node, reach, 0.0))
    gates = sum(area for _, _, area in loads)
    if not pins or any(not matched for matched, _, _ in loads):
        return None

    figure = gates
    exposed = []
    first_gate = None
    for layer_level in range(level, top_level + 1):
        parent = components(edges, layer_level)
        joined = {root(parent, node) for node in pins}
        near = lambda matched: any(root(parent, node) in joined for node in matched)
        gate_l = sum(area for matched, diode, area in loads if not diode and near(matched))
        diodes = sum(1 for matched, diode, _ in loads if diode and near(matched))
        if gate_l > 0.0 and first_gate is None:
            first_gate = layer_level
        if gate_l == 0.0 or diodes:
            continue
        metal = sum(area for first, _, edge_level, area in edges
                    if edge_level <= layer_level and root(parent, first) in joined)
        floored = gate_l - metal / RATIO < gate_l * FLOOR
        exposed.append((layer_level, gate_l, metal, floored))
        figure = min(figure, max(gate_l - metal / RATIO, gate_l * FLOOR))
    if any(not near(matched) for matched, _, _ in loads):
        return None
    # guarded on every layer, and no gate on the pin's own layer: no figure
    if not exposed and first_gate != level:
        figure = None
    return gates, figure, exposed


def pin_areas(block, dbu, top_level):
    """Each input's name -> (G, figure, exposed layers)."""
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        gates = sum(gate_area(iterm.getMTerm()) for iterm in net.getITerms()
                    if iterm.getMTerm().getIoType() == "INPUT")
        if gates <= 0.0:
            continue
        result = exposure(bterm, dbu, top_level) if net.getWire() is not None else None
        if result is None:
            fail(f"the routing of {bterm.getName()} does not join its pin to every input on its net")
        areas[bterm.getName()] = result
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
            if areas[pin][1] is not None:
                result.append(f"{indent}ANTENNAGATEAREA {areas[pin][1]:.4f} ;")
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
    names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
    areas = pin_areas(block, dbu, max(names))
    if not areas:
        fail(f"no input of {block.getName()} reaches a gate")
    lef_pins = write_lef(bare, out, areas)
    db_pins = {bterm.getName() for bterm in block.getBTerms()}
    stray = sorted(lef_pins - db_pins)
    if stray:
        fail(f"{len(stray)} LEF pins not in the database: {' '.join(stray[:10])}")

    exposed = sorted(name for name, entry in areas.items() if entry[2])
    floored = sorted(name for name, entry in areas.items() if any(layer[3] for layer in entry[2]))
    stated = [entry[1] for entry in areas.values() if entry[1] is not None]
    if not stated:
        fail(f"no input of {block.getName()} gets a gate area")
    with open(report, "w") as handle:
        handle.write(f"# ANTENNAGATEAREA of {block.getName()}'s inputs: the least G_L - A_L/{RATIO:g} "
                     f"(at least {FLOOR:g} G_L) over the layers L on which the pin reaches a gate and no diode; "
                     f"none where no layer is exposed and no gate is joined on the pin's own layer\n")
        handle.write(f"inputs that reach a gate: {len(areas)}\n")
        handle.write(f"inputs given no gate area: {len(areas) - len(stated)}\n")
        handle.write(f"inputs exposed on some layer: {len(exposed)}\n")
        handle.write(f"inputs at the floor: {len(floored)}\n")
        handle.write(f"smallest figure: {min(stated):.4f} um2\n")
        handle.write("# pin  G (um2)  ANTENNAGATEAREA (um2)  exposed layers as LAYER:G_L/A_L\n")
        for name in sorted(areas):
            gates, figure, layers = areas[name]
            text = " ".join(f"{names[level]}:{gate:.4f}/{metal:.2f}{'(floor)' if low else ''}"
                            for level, gate, metal, low in layers)
            handle.write(f"{name} {gates:.4f} {'none' if figure is None else format(figure, '.4f')} {text}\n")
    print(f"abstract_antenna: {len(areas)} inputs reach a gate, {len(stated)} given a gate area, "
          f"{len(exposed)} exposed on some layer, "
          f"{len(floored)} at the floor; {out}")


main()
