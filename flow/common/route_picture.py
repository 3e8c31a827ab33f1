# Interface: $PYTHON_EXE flow/common/route_picture.py GDS PNG [WIDTH]; draws the routing layers M2 to M6 and the pins of the GDS's top cell, with the layer numbers of the platform's map, and writes a PNG WIDTH pixels across (1200 by default) with the layout's aspect ratio.
import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()

# LAYER STYLES
# Only the routing layers and the pin shapes are drawn, since the cells' own
# layers would hide the wires at this scale.
styles = {
    (20, 0): "#4070d0",
    (30, 0): "#30a050",
    (40, 0): "#d04040",
    (50, 0): "#e09020",
    (60, 0): "#8040b0",
    (50, 251): "#000000",
    (60, 251): "#000000",
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    colour = styles.get((node.source_layer, node.source_datatype))
    node.visible = colour is not None
    if colour:
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
    layers.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"picture: {png_path}")
