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
shown = re.compile(r"\bM[2-7] drawing$")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, True)
view.load_layer_props(properties)
visible = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    keep = bool(shown.search(node.name))
    node.visible = keep
    view.set_layer_properties(iterator, node)
    visible += keep
    iterator.next()
if not visible:
    sys.exit(f"no routing layer in {properties}")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 420)
print(f"{picture}: {visible} layers drawn")
