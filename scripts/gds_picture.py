import os
import re
import sys

import klayout.lay as lay

# the routed layout with the platform's layer colours; only the routing layers and the macros are shown,
# so that the picture reads at a small size
if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png")
layout_file, picture = sys.argv[1:]
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
shown = re.compile(r"\b(M[2-7]) drawing$")
colours = {"M2": 0x4a78c8, "M3": 0x3c9a5a, "M4": 0xd89a2a, "M5": 0xc84a4a, "M6": 0x8a5ab8, "M7": 0x303030}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#ffffff")
view.load_layout(layout_file, True)
view.load_layer_props(properties)
visible = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    match = shown.search(node.name)
    keep = bool(match)
    node.visible = keep
    if keep:
        node.fill_color = colours[match.group(1)]
        node.frame_color = colours[match.group(1)]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    visible += keep
    iterator.next()
if not visible:
    sys.exit(f"no routing layer in {properties}")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 420)
print(f"{picture}: {visible} layers drawn")
