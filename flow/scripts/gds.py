# The final DEF to GDS: cells from the kit's and the partitions' GDS, layers
# from the kit's map. Run as: klayout -b -zz -r gds.py -rd design=D -rd build=B
import os
import re
import sys
import tempfile

import pya

environment = os.environ
def_file = f"{build}/6_final.def"
gds_file = f"{build}/6_final.gds"
lefs = [environment["TECH_LEF"], environment["SC_LEF"]] + environment["SRAM_LEFS"].split()
lefs += [f"{view}.lef" for view in environment["MACRO_VIEWS"].split()]
gds_files = [environment["SC_GDS"]] + environment["SRAM_GDS"].split()
partition_gds = environment["MACRO_GDS"].split()

# the SRAMs' GDS holds empty placeholder cells of its own
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = environment["LAYER_MAP"]
config.read_lef_with_def = False
config.lef_files = lefs
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Cells made from LEF are emptied and filled from GDS; the DEF's own vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# A partition's GDS has vias of its own under the names that this DEF's vias
# may have: its cells other than kit cells get the partition's prefix.
kit_cell = re.compile(r"^(sg13g2_|RM_IHPSG13_)")
for path in partition_gds:
    partition = pya.Layout()
    partition.read(path)
    names = {cell.name for cell in partition.top_cells()}
    for cell in partition.each_cell():
        if cell.name not in names and not kit_cell.match(cell.name):
            cell.name = f"{next(iter(names))}_{cell.name}"
    with tempfile.NamedTemporaryFile(suffix=".gds") as renamed:
        partition.write(renamed.name)
        layout.read(renamed.name, merge)

# Pins are drawn metal too: each pin shape is copied to its layer's drawing
# datatype.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

# only what the top cell reaches
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
final.write(gds_file)
print(f"{gds_file}: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
