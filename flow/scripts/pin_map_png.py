import argparse
import re
import sys
from collections import defaultdict

import odb
import klayout.db as db
import klayout.lay as lay

# Run inside OpenROAD, which carries both odb and the KLayout modules:
#   openroad -python -exit flow/scripts/pin_map_png.py 6_final.odb pins.png --run "top run 016"
parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--run", help="run name for the title line")
arguments = parser.parse_args()

# STYLE: name, fill, frame, legend text
STYLES = [
    ("window", 0xFFF3C4, 0xFFF3C4, None),
    ("VSS", 0xBDBDBD, 0xBDBDBD, "VSS strap, M7"),
    ("VDD", 0xF8BBBB, 0xF8BBBB, "VDD strap, M7"),
    ("M4", 0x1E88E5, 0x1E88E5, "signal pins, M4"),
    ("M5", 0x43A047, 0x43A047, "signal pins, M5"),
    ("M7", 0x8E24AA, 0x8E24AA, "signal pins, M7"),
    ("die", 0x303030, 0x303030, None),
    ("guide", 0x757575, 0x757575, None),
    ("text", 0x202020, 0x202020, None),
]
SIGNAL_LAYERS = ("M4", "M5", "M7")
LINE = 0.4
TICK = 3.0
MAGNIFY = 20.0
INSET_X = (1.0, 14.4)


def fail(message):
    print(f"pin_map_png: {message}", file=sys.stderr)
    sys.exit(1)


# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die_box = block.getDieArea()
die = db.DBox(die_box.xMin() / scale, die_box.yMin() / scale, die_box.xMax() / scale, die_box.yMax() / scale)


def side_of(box):
    if box.left <= die.left:
        return "west"
    if box.right >= die.right:
        return "east"
    if box.bottom <= die.bottom:
        return "south"
    if box.top >= die.top:
        return "north"
    return None


pins = []
straps = defaultdict(list)
for bterm in block.getBTerms():
    name = bterm.getName()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            box = db.DBox(shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)
            if bterm.getSigType() in ("POWER", "GROUND"):
                straps[name].append(box)
                continue
            side = side_of(box)
            if side is None:
                fail(f"{name} on {layer} at {box} touches no edge of the die")
            if layer not in SIGNAL_LAYERS:
                fail(f"{name} on {layer}, expected one of {', '.join(SIGNAL_LAYERS)}")
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            along = box.center().y if side in ("west", "east") else box.center().x
            pins.append({"name": name, "bus": bus, "bit": bit, "layer": layer, "side": side, "box": box,
                         "along": along})
if not pins:
    fail(f"no signal pins in {arguments.odb}")
if sorted(straps) != ["VDD", "VSS"]:
    fail(f"supply pins {sorted(straps)}, VDD and VSS expected")

# BUS TABLE
buses = defaultdict(list)
for pin in pins:
    buses[pin["bus"]].append(pin)
print(f"{'bus':10s} {'bits':>4s} {'side':5s} {'layer':5s} {'bit 0 at':>9s} {'last at':>9s} {'pitch':>6s}")
for bus, members in sorted(buses.items(), key=lambda item: (item[1][0]["side"], item[1][0]["along"])):
    sides = {pin["side"] for pin in members}
    layers = {pin["layer"] for pin in members}
    if len(sides) != 1 or len(layers) != 1:
        fail(f"{bus} spans sides {sorted(sides)} and layers {sorted(layers)}")
    members.sort(key=lambda pin: pin["bit"] if pin["bit"] is not None else 0)
    steps = {round(second["along"] - first["along"], 3) for first, second in zip(members, members[1:])}
    if len(steps) > 1:
        fail(f"{bus} has uneven pitch {sorted(steps)}")
    pitch = f"{abs(steps.pop()):.3f}" if steps else "-"
    print(f"{bus:10s} {len(members):4d} {members[0]['side']:5s} {members[0]['layer']:5s} "
          f"{members[0]['along']:9.3f} {members[-1]['along']:9.3f} {pitch:>6s}")
for net, boxes in sorted(straps.items()):
    boxes.sort(key=lambda box: box.left)
    print(f"{net:10s} {len(boxes):4d} M7 straps, {boxes[0].width():.3f} um wide, centred at x {boxes[0].center().x:.3f} to "
          f"{boxes[-1].center().x:.3f}, y {boxes[0].bottom:.3f} to {boxes[0].top:.3f}")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pin_map")
layers = {style[0]: layout.layer(index, 0) for index, style in enumerate(STYLES)}


def ring(kind, box, line=LINE):
    shape = db.DPolygon(box)
    shape.insert_hole(box.enlarged(-line, -line))
    top.shapes(layers[kind]).insert(shape)


def text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.DText(string, x, y)
    label.halign = halign
    label.valign = valign
    top.shapes(layers["text"]).insert(label)


def outward(side, low, high, depth):
    if side == "west":
        return db.DBox(die.left - depth, low, die.left, high)
    if side == "east":
        return db.DBox(die.right, low, die.right + depth, high)
    if side == "south":
        return db.DBox(low, die.bottom - depth, high, die.bottom)
    return db.DBox(low, die.top, high, die.top + depth)


# The window is the gap between the M7 straps either side of the pass-through pins.
pass_through = [pin["along"] for pin in pins if pin["layer"] == "M7"]
strap_boxes = [box for boxes in straps.values() for box in boxes]
if pass_through:
    west_edge = max(box.right for box in strap_boxes if box.right < min(pass_through))
    east_edge = min(box.left for box in strap_boxes if box.left > max(pass_through))
    top.shapes(layers["window"]).insert(db.DBox(west_edge, die.bottom, east_edge, die.top))
    text("M7 strap window", (west_edge + east_edge) / 2, die.top - 40.0, db.HAlign.HAlignCenter,
         db.VAlign.VAlignCenter)
for net, boxes in straps.items():
    for box in boxes:
        top.shapes(layers[net]).insert(box)
ring("die", die)

# MAIN VIEW: one bar per group of neighbouring pins on a side
groups = defaultdict(list)
for pin in pins:
    key = (pin["side"], pin["layer"], pin["bus"] if pin["bit"] is not None else "single")
    groups[key].append(pin)
for (side, layer, _), members in groups.items():
    low = min(pin["along"] for pin in members) - 0.25
    high = max(pin["along"] for pin in members) + 0.25
    top.shapes(layers[layer]).insert(outward(side, low, high, TICK))


def span(bus):
    members = buses[bus]
    return min(pin["along"] for pin in members), max(pin["along"] for pin in members)


def describe(bus):
    members = buses[bus]
    first, last = members[0]["along"], members[-1]["along"]
    pitch = abs(members[1]["along"] - first)
    return f"{bus}[{len(members) - 1}:0], {members[0]['layer']}, {pitch:.3f} um pitch, bit 0 at {first:.3f}, " \
           f"bit {len(members) - 1} at {last:.3f}"


def singles(side):
    members = sorted((pin for pin in pins if pin["side"] == side and pin["bit"] is None), key=lambda pin: pin["along"])
    return ", ".join(pin["name"] for pin in members), members


for side, bus, align in (("west", "cl_data", db.HAlign.HAlignLeft), ("east", "out_data", db.HAlign.HAlignRight)):
    if bus not in buses:
        continue
    low, high = span(bus)
    x = die.left + 2.5 if side == "west" else die.right - 2.5
    text(describe(bus) + " um (y)", x, (low + high) / 2, align, db.VAlign.VAlignCenter)
    names, members = singles(side)
    if members:
        positions = " to ".join(f"{value:.3f}" for value in sorted({members[0]["along"], members[-1]["along"]}))
        text(f"{names}, {members[0]['layer']}, y {positions} um", x, low - 4.0, align, db.VAlign.VAlignTop)

if "pt_in" in buses:
    text(describe("pt_in") + " um (x)", die.center().x, die.top - 4.0, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
if "pt_out" in buses:
    text("pt_out[287:0], M7, each bit at the x of its pt_in bit", die.center().x, die.bottom + 4.0,
         db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)

# INSET: the south-west corner, where the APB and scan pins stand too close to read at full scale
corner = sorted((pin for pin in pins if pin["side"] == "south" and INSET_X[0] < pin["along"] < INSET_X[1]),
                key=lambda pin: pin["along"])
inset_edge = die.bottom - 48.0
inset_height = 1.5


def inset_box(box):
    return db.DBox(die.left + (box.left - INSET_X[0]) * MAGNIFY, inset_edge + box.bottom * MAGNIFY,
                   die.left + (box.right - INSET_X[0]) * MAGNIFY, inset_edge + min(box.top, inset_height) * MAGNIFY)


if corner:
    ring("guide", db.DBox(INSET_X[0], die.bottom, INSET_X[1], die.bottom + 6.0), 0.3)
    text(f"APB and scan, M5, {MAGNIFY:.0f}x below", INSET_X[1] + 2.0, die.bottom - TICK / 2, db.HAlign.HAlignLeft,
         db.VAlign.VAlignCenter)
    ring("guide", inset_box(db.DBox(INSET_X[0], 0.0, INSET_X[1], inset_height)), 0.3)
    spacing = min(second["along"] - first["along"] for first, second in zip(corner, corner[1:]))
    layer = "/".join(sorted({pin["layer"] for pin in corner}))
    text(f"south-west corner, x {INSET_X[0]:.1f} to {INSET_X[1]:.1f} um and y 0 to {inset_height:.1f} um, "
         f"drawn {MAGNIFY:.0f}x: pins {spacing:.3f} um apart on {layer}, bit 0 of each bus at its west end", die.left,
         inset_edge + inset_height * MAGNIFY + 1.5)
    for net, boxes in straps.items():
        for box in boxes:
            if box.right > INSET_X[0] and box.left < INSET_X[1]:
                shape = inset_box(box)
                top.shapes(layers[net]).insert(shape)
                text(f"{net} strap", shape.right + 1.0, shape.top - 1.0, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
    for pin in corner:
        top.shapes(layers[pin["layer"]]).insert(inset_box(pin["box"]))

    # Neighbouring pins of one bus, or neighbouring single pins, form a group. Labels hang below the edge on
    # three levels, so that narrow groups do not overlap.
    corner_groups = []
    for pin in corner:
        if corner_groups and corner_groups[-1][0] == pin["bus"] and pin["bit"] is not None:
            corner_groups[-1][1].append(pin)
        elif corner_groups and corner_groups[-1][0] is None and pin["bit"] is None:
            corner_groups[-1][1].append(pin)
        else:
            corner_groups.append((pin["bus"] if pin["bit"] is not None else None, [pin]))
    for index, (bus, members) in enumerate(corner_groups):
        low = inset_box(members[0]["box"]).left - 0.3
        high = inset_box(members[-1]["box"]).right + 0.3
        level = inset_edge - 2.0 - (index % 3) * 6.0
        top.shapes(layers["guide"]).insert(db.DBox(low, level, high, level + 0.5))
        if bus is None:
            label = ", ".join(pin["name"] for pin in members)
        else:
            label = f"{bus}[0:{len(members) - 1}]"
        text(label, low, level - 0.5, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
    inset_bottom = inset_edge - 20.0
else:
    inset_bottom = die.bottom - 10.0

# LEGEND AND TITLE
legend = [style for style in STYLES if style[3]]
step = die.width() / 3
legend_top = inset_bottom - 8.0
for index, (name, _, _, label) in enumerate(legend):
    x = die.left + (index % 3) * step
    y = legend_top - (index // 3) * 7.0
    top.shapes(layers[name]).insert(db.DBox(x, y, x + 4.0, y + 4.0))
    text(label, x + 5.5, y + 0.5)
source = arguments.odb.split("/")[-1]
if arguments.run:
    source = f"{arguments.run}, {source}"
text(f"{block.getName()} pin map ({source}), generated by flow/scripts/pin_map_png.py", die.left - TICK,
     die.top + TICK + 3.0)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
cellview = view.show_layout(layout, False)
for index, (name, fill, frame, _) in enumerate(STYLES):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@{cellview + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(die.left - TICK - 2.0, legend_top - 10.0, die.right + TICK + 2.0, die.top + TICK + 10.0)
height = int(arguments.width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, frame, False)
print(f"pin_map_png: {arguments.png}, {arguments.width} x {height} px, {len(pins)} signal pins, "
      + ", ".join(f"{len(boxes)} {net} straps" for net, boxes in sorted(straps.items())))
