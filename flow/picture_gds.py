import os

import klayout.db as db
import klayout.lay as lay

# routed layout drawn from its GDS, with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
# Only the routing metals of the signal layers are drawn, and the outline
# layer of the macros: the cells' own layers would cover the core.
# Each gets a colour of its own, lower layers darker.
shown = [int(number) for number in os.environ["PICTURE_LAYERS"].split()]
colours = [0x3050c0, 0x30a050, 0xc04040, 0xd0b030, 0xb040b0, 0x40c0d0, 0xe0e0e0]
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    if node.visible:
        colour = colours[shown.index(node.source_layer) % len(colours)]
        node.fill_color = colour
        node.frame_color = colour
    layers.next()
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1800"))
box = view.cellview(index).layout().top_cell().dbbox()
view.save_image(os.environ["IMAGE_FILE"], width, int(width * box.height() / box.width()))
