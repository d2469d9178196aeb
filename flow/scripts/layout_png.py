import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", default="/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
parser.add_argument("--width", type=int, default=300)
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

# Routing layers only: the cells' own layers hide the wiring at this size
routing = {"M2 drawing": 0x3070FF, "M3 drawing": 0x30C030, "M4 drawing": 0xE04040, "M5 drawing": 0xE0C020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = " ".join(properties.name.split()[3:])
    properties.visible = name in routing
    if name in routing:
        properties.fill_color = routing[name]
        properties.frame_color = routing[name]
    view.set_layer_properties(layer, properties)
    layer.next()

outline = view.cellview(0).layout().top_cell().dbbox()
height = int(arguments.width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(arguments.png, arguments.width, height)
