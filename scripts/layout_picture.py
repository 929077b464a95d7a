# Layout picture of one level, from its GDS, in KLayout
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS

import klayout.lay as lay

# ASAP7 stream numbers of the routing layers, with a colour each
layers = [
    ("M2", "20/0", 0x9a9a9a),
    ("M3", "30/0", 0x3f7fd0),
    ("M4", "40/0", 0x3fb060),
    ("M5", "50/0", 0xd07030),
    ("M6", "60/0", 0xb040b0),
    ("M7", "70/0", 0x30b0b0),
    ("M8", "80/0", 0x808020),
    ("M9", "90/0", 0x602080),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

for name, source, colour in layers:
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
width = int(width)
box = view.box()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
