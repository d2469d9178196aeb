import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="output of placement_dump.tcl")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=560)
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
colors = {"die": 0x404040, "cell": 0x2E7D32, "macro": 0x1E88E5, "lane": 0xFB8C00, "supply": 0x707070, "pin": 0xE53935}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors)}

with open(arguments.dump) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.split()
        if kind == "macro" and name == "trc_mac_lane":
            kind = "lane"
        if kind == "pin" and name in ("VDD", "VSS"):
            kind = "supply"
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(0.4, 0.4)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(colors).index(kind), index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind in ("die", "supply") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.dbbox()
height = int(arguments.width * die.height() / die.width())
view.save_image(arguments.png, arguments.width, height)
