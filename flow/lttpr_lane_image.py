import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")]
lef_files += [os.path.join(platform, "lef/%s.lef" % macro) for macro in ("fakeregfile_64x64", "fakeregfile_128x64")]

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
    ("macros", lambda name, cell: cell.startswith("fakeregfile"), 0x707070),
    ("receive", lambda name, cell: name.startswith("u_rx_align") or name.startswith("u_control"), 0xe04040),
    ("skew buffer", lambda name, cell: name.startswith("u_skew"), 0xf0a030),
    ("syndrome", lambda name, cell: name.startswith("u_fec_syndrome"), 0x40c040),
    ("solver", lambda name, cell: name.startswith("u_fec_solve"), 0xc050d0),
    ("correction", lambda name, cell: name.startswith("u_fec_correct") or name.startswith("u_frame_ram"), 0x4080f0),
    ("parity", lambda name, cell: name.startswith("u_fec_parity"), 0x40d0d0),
    ("output", lambda name, cell: name.startswith("u_tx_pack"), 0xf0f040),
    ("taps", lambda name, cell: cell.startswith("TAPCELL"), 0x404040),
    ("other cells", lambda name, cell: True, 0xe0e0e0),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lttpr_lane")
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
view.save_image(os.environ["PNG"], 900, 310)
