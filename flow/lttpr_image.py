import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")]
lef_files.append(os.path.join(os.environ["PARTITION_VIEWS"], "lttpr_lane.lef"))

# cell sizes
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# placed instances and die from the DEF
text = open(os.environ["DEF"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)

# one layer per group of instances, found by name
groups = [
    ("partitions", lambda name, cell: cell == "lttpr_lane", 0x707070),
    ("link a", lambda name, cell: name.endswith("_a") or "_a/" in name, 0xe04040),
    ("link b", lambda name, cell: name.endswith("_b") or "_b/" in name, 0x4080f0),
    ("registers", lambda name, cell: name.startswith("u_apb"), 0x40c040),
    ("clock gates", lambda name, cell: name.startswith("u_clock_control"), 0xf0d020),
    ("counters", lambda name, cell: name.startswith("u_counters"), 0xc050d0),
    ("taps", lambda name, cell: cell.startswith("TAPCELL"), 0x404040),
    ("other cells", lambda name, cell: True, 0xe0e0e0),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lttpr")
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
for name, cell, x, y, orient in placed:
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
    name = name.replace("\\", "")
    for layer, (label, test, color) in zip(layers, groups):
        if test(name, cell):
            top.shapes(layer).insert(box)
            break
outline = layout.layer(100, 0)
corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
           pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])]
top.shapes(outline).insert(pya.DPath(corners, 0.5))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.add_missing_layers()
colors = {layout.get_info(layer).layer: color for layer, (label, test, color) in zip(layers, groups)}
for node in view.each_layer():
    node.fill_color = colors.get(node.source_layer, 0xffffff)
    node.frame_color = colors.get(node.source_layer, 0xffffff)
    node.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 600, 1110)
