"""The boxes of the floorplan picture as JSON, read in OpenROAD's Python."""
import json
import sys

import odb


def fail(text):
    print(f"FAIL floorplan shapes: {text}", file=sys.stderr)
    sys.exit(1)


def read_block(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    chip = database.getChip() if database is not None else None
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def microns(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def transformed(transform, x_min, y_min, x_max, y_max):
    lower, upper = odb.Point(x_min, y_min), odb.Point(x_max, y_max)
    transform.apply(lower)
    transform.apply(upper)
    return odb.Rect(lower, upper)


def main():
    if len(sys.argv) != 5:
        fail("give TOP PARTITION PARTITIONS JSON")
    top_path, partition_path, names, json_path = sys.argv[1:]
    top = read_block(top_path)
    partition = read_block(partition_path)
    dbu = top.getDbUnitsPerMicron()
    if partition.getDbUnitsPerMicron() != dbu:
        fail(f"{partition_path} has {partition.getDbUnitsPerMicron()} units per um, {top_path} {dbu}")
    if not names.split():
        fail("no partitions named")

    # partitions: placed copies of the partition's block
    partition_die = partition.getDieArea()
    partitions = []
    for name in names.split():
        inst = top.findInst(name)
        if inst is None:
            fail(f"{top_path} has no instance {name}")
        master = inst.getMaster()
        if master.getName() != partition.getName():
            fail(f"{name} is a {master.getName()}, not a {partition.getName()}")
        if (master.getWidth(), master.getHeight()) != (partition_die.dx(), partition_die.dy()):
            fail(f"{name} is {master.getWidth() / dbu} x {master.getHeight() / dbu} um, "
                 f"{partition_path} is {partition_die.dx() / dbu} x {partition_die.dy() / dbu} um")
        partitions.append(inst)

    # SRAMs: the partition's macros, into die coordinates
    # the abstract's origin is the partition die's lower left corner
    srams = [inst for inst in partition.getInsts() if inst.getMaster().isBlock()]
    if not srams:
        fail(f"{partition_path} has no macros")
    macros = []
    for inst in partitions:
        for sram in srams:
            box = sram.getBBox()
            rect = transformed(inst.getTransform(),
                               box.xMin() - partition_die.xMin(), box.yMin() - partition_die.yMin(),
                               box.xMax() - partition_die.xMin(), box.yMax() - partition_die.yMin())
            macros.append({"name": sram.getName(), "master": sram.getMaster().getName(), "box": microns(rect, dbu)})

    # top's standard cells, fillers left out
    cells = [microns(inst.getBBox(), dbu) for inst in top.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]

    # pins on the die's edges
    pins = []
    for bterm in top.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "box": microns(box, dbu)})

    shapes = {
        "top": top.getName(),
        "partition": partition.getName(),
        "die": microns(top.getDieArea(), dbu),
        "partitions": [{"name": inst.getName(), "orient": inst.getOrient(), "box": microns(inst.getBBox(), dbu)}
                       for inst in partitions],
        "macros": macros,
        "cells": cells,
        "pins": pins,
    }
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)
    print(f"{len(partitions)} partitions, {len(macros)} macros, {len(cells)} cells, {len(pins)} pin shapes")


main()
