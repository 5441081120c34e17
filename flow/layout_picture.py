# Picture of the finished layout

import os

import pya

gds_path = os.environ["FLOW_GDS"]
picture_path = os.environ["FLOW_PICTURE"]
width = int(os.environ.get("FLOW_PICTURE_WIDTH", "800"))
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# Load the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds_path, 0)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")

# Show the routing layers in colours of their own
# Fill, rails and cell outlines cover everything at this size, so only M2 to M7 are drawn.
colours = {"M2": 0x3060ff, "M3": 0x30c030, "M4": 0xe04040, "M5": 0xe0c020, "M6": 0x30d0d0, "M7": 0xd040d0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.name or node.source
    layer = name.split()[-2] if len(name.split()) >= 2 else ""
    node.visible = layer in colours and name.endswith("drawing")
    if node.visible:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
        print(f"layout_picture: showing {layer}")
    view.set_layer_properties(iterator, node)
    iterator.next()

# Write the picture
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"layout_picture: wrote {picture_path} ({width} x {height})")
