# Layout picture of one level, from its GDS, in KLayout
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS

import klayout.lay as lay

# ASAP7 stream numbers of the routing layers, with a colour each
# Only the first metal is drawn, which shows where the cells stand and
# leaves the macros' places empty. At a few hundred pixels the wires of the
# upper layers would cover everything.
layers = [
    ("M1", "19/0", 0x4f6f9f, True),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-flag", "false")
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

for name, source, colour, filled in layers:
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)

# The top cell's own box, since the frames of empty macro cells reach out
cell_view = view.cellview(0)
box = cell_view.cell.dbbox()
view.zoom_box(box)
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
