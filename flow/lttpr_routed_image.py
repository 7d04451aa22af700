import os
import pya

# routed top as streamed, signal and trunk layers only
layers = [
    ("M2", 20, 0x4060c0),
    ("M3", 30, 0x40a0a0),
    ("M4", 40, 0x60a040),
    ("M5", 50, 0xc0a030),
    ("M6", 60, 0xd07030),
    ("M7", 70, 0xc04040),
]

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "360")), int(os.environ.get("HEIGHT", "860")))
