import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()

# routed design, with every cell as its LEF outline
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# routed segments as the database holds them (flow/wires.py), over the paths read from the DEF
lefdef = options.lefdef_config
layer_map = lefdef.layer_map
with open(os.environ["WIRES"]) as wires:
    units = float(wires.readline().split()[1])
    layers = {}
    added = 0
    for line in wires:
        name, *box = line.split()
        if name not in layers:
            target = layer_map.mapping(layer_map.logical(pya.LayerInfo(name)))
            index = layout.find_layer(target.layer, target.datatype)
            layers[name] = index if index is not None else layout.layer(target.layer, target.datatype)
        left, bottom, right, top_edge = (float(value) / units for value in box)
        top.shapes(layers[name]).insert(pya.DBox(left, bottom, right, top_edge))
        added += 1
print("gds: %d routed segments added from %s" % (added, os.environ["WIRES"]))

# Partition layouts come first. They carry the kit's cells too, so the kit's own layouts then replace any cell
# that already has one, rather than add a second copy of its shapes.
for path in os.environ.get("PARTITION_GDS", "").split():
    layout.read(path)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, replace)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# Every cell must have a layout, except the SRAM models, which the kit ships as abstracts only.
allowed = re.compile(os.environ.get("EMPTY_ALLOWED", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allowed.match(cell.name):
            print("gds: %s has no layout in the kit and stays empty" % cell.name)
        else:
            print("gds: error: %s has no layout" % cell.name)
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: error: %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
merged.write(os.environ["OUT"])
print("gds: wrote %s" % os.environ["OUT"])
