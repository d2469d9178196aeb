import argparse
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--x", type=float, required=True, help="window centre, um")
parser.add_argument("--y", type=float, required=True, help="window centre, um")
parser.add_argument("--window", type=float, nargs=2, default=(1.5, 1.0), metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--marker", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="marker bbox, um")
parser.add_argument("--title", default="")
parser.add_argument("--top", help="top cell, default the layout's only top cell")
parser.add_argument("--width", type=int, default=900, help="image width, pixels")
arguments = parser.parse_args()

# LAYERS
# GDS numbers from the ASAP7 layer map. Every metal has a light fill and a
# solid outline. M2 and M3 carry the faults, so they also get a hatch, each in
# its own direction, and the heavier outline.
metals = [
    ("M2", 20, (74, 144, 255), 0.30, "\\"),
    ("M3", 30, (48, 224, 96), 0.30, "/"),
    ("M4", 40, (224, 72, 72), 0.14, None),
    ("M5", 50, (230, 190, 40), 0.14, None),
    ("M6", 60, (170, 110, 230), 0.0, None),
    ("M7", 70, (60, 190, 190), 0.0, None),
]
vias = [("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)]
via_color = (245, 245, 245)
marker_color = (255, 32, 32)
background = (16, 16, 16)

# FLATTEN WINDOW
source = db.Layout()
source.read(arguments.gds)
top = source.cell(arguments.top) if arguments.top else source.top_cell()
if top is None:
    raise SystemExit("spot_png: top cell %s not found in %s" % (arguments.top, arguments.gds))

width, height = arguments.window
window = db.DBox(arguments.x - width / 2, arguments.y - height / 2, arguments.x + width / 2, arguments.y + height / 2)
clip = db.Box.from_dbox(window * (1 / source.dbu))


def flatten(number):
    index = source.find_layer(number, 0)
    found = set()
    if index is not None:
        shapes = db.RecursiveShapeIterator(source, top, index, clip, False)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                found.add(polygon.transformed(shapes.trans()))
            shapes.next()

    # Shapes are clipped one by one and never merged, so a via pad that
    # overlaps a wire keeps its own outline. The set drops exact duplicates
    # because the via cells of the final GDS hold every shape twice.
    pieces = []
    for polygon in found:
        for piece in (db.Region(polygon) & db.Region(clip)).each():
            pieces.append(piece.to_dtype(source.dbu))
    return pieces


metal_shapes = {name: flatten(number) for name, number, _, _, _ in metals}
via_shapes = {name: flatten(number) for name, number in vias}
counts = {name: len(pieces) for name, pieces in list(metal_shapes.items()) + list(via_shapes.items())}
if not any(counts.values()):
    raise SystemExit("spot_png: no M2..M7 or V2..V6 shapes in %s of %s" % (window, arguments.gds))

# RASTER
scale = width / arguments.width  # um per pixel
band = 24 * scale
picture = db.DBox(window.left, window.bottom - band, window.right, window.top + band)
columns = arguments.width
rows = int(round(picture.height() / scale))
image = np.empty((rows, columns, 3))
image[:] = background
row_index, column_index = np.indices((rows, columns))
hatches = {
    "\\": (row_index - column_index) % 8 == 0,
    "/": (row_index + column_index) % 8 == 0,
}


def pixel_box(box):
    left = int(round((box.left - picture.left) / scale))
    right = max(left + 1, int(round((box.right - picture.left) / scale)))
    upper = int(round((picture.top - box.top) / scale))
    lower = max(upper + 1, int(round((picture.top - box.bottom) / scale)))
    return max(left, 0), min(right, columns), max(upper, 0), min(lower, rows)


def pixel_point(point):
    return int(round((point.x - picture.left) / scale)), int(round((picture.top - point.y) / scale))


def paint(mask, color, alpha=1.0):
    image[mask] = image[mask] * (1 - alpha) + np.array(color) * alpha


def draw_shapes(pieces, color, alpha, hatch, line_width, edge_color=None):
    area = np.zeros((rows, columns), bool)
    outline = np.zeros((rows, columns), bool)
    for piece in pieces:
        parts = [piece] if piece.is_box() else piece.decompose_trapezoids(db.DPolygon.TD_htrapezoids)
        for part in parts:
            left, right, upper, lower = pixel_box(part.bbox())
            area[upper:lower, left:right] = True

        # Hull edges run clockwise, so the inside of every edge is on its right.
        for edge in piece.each_edge():
            left, right, upper, lower = pixel_box(edge.bbox())
            if edge.dy() == 0:
                start = upper if edge.dx() > 0 else upper - line_width
                outline[max(start, 0):max(start + line_width, 0), left:right] = True
            else:
                start = left if edge.dy() > 0 else left - line_width
                outline[upper:lower, max(start, 0):max(start + line_width, 0)] = True
    paint(area, color, alpha)
    if hatch:
        paint(area & hatches[hatch], color, 0.8)
    paint(outline, color if edge_color is None else edge_color)


for name, _, color, alpha, hatch in metals:
    draw_shapes(metal_shapes[name], color, alpha, hatch, 2 if name in ("M2", "M3") else 1)
for name, _ in vias:
    draw_shapes(via_shapes[name], via_color, 1.0, None, 1, background)

# MARKER
if arguments.marker:
    marker = db.DBox(*arguments.marker)
    if not window.contains(marker.center()):
        raise SystemExit("spot_png: marker %s lies outside window %s" % (marker, window))
    draw_shapes([db.DPolygon(marker.enlarged(scale, scale))], marker_color, 0.0, None, 2)

    # The router's bbox is often only a few nm wide. The cross is drawn on the
    # diagonals with a gap around the bbox, so it does not cover the wire or
    # pad that runs through the spot.
    centre = marker.center()
    for sign_x, sign_y in ((1, 1), (-1, 1), (1, -1), (-1, -1)):
        for step in np.linspace(0.035, 0.09, 200):
            column, row = pixel_point(centre + db.DVector(sign_x, sign_y) * step)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = marker_color

# LEGEND
swatch = 12 * scale
x = window.left + 4 * scale
y = window.bottom - band + 6 * scale
labels = []
for name, _, color, alpha, hatch in metals:
    box = db.DBox(x, y, x + swatch, y + swatch)
    draw_shapes([db.DPolygon(box)], color, max(alpha, 0.3), hatch, 2 if name in ("M2", "M3") else 1)
    labels.append((name, x + swatch + 5 * scale, y + 1 * scale))
    x += swatch + 45 * scale
draw_shapes([db.DPolygon(db.DBox(x, y, x + swatch, y + swatch))], via_color, 1.0, None, 1, background)
labels.append(("V2..V6", x + swatch + 5 * scale, y + 1 * scale))
x += swatch + 70 * scale
if arguments.marker:
    draw_shapes([db.DPolygon(db.DBox(x, y, x + swatch, y + swatch))], marker_color, 0.0, None, 2)
    labels.append(("marker %.4f,%.4f %.4f,%.4f" % (marker.left, marker.bottom, marker.right, marker.top), x + swatch + 5 * scale, y + 1 * scale))
title = "%s  window x %.3f..%.3f y %.3f..%.3f um" % (arguments.title, window.left, window.right, window.bottom, window.top)
labels.append((title.strip(), window.left + 4 * scale, window.top + 7 * scale))

# TEXT
# KLayout's bitmap font is used for the labels. They are rendered on their own
# into a black image and copied over the raster wherever a pixel is lit.
text = db.Layout()
text.dbu = source.dbu
text_cell = text.create_cell("text")
text_layer = text.layer(1, 0)
for string, label_x, label_y in labels:
    text_cell.shapes(text_layer).insert(db.DText(string, db.DTrans(db.DVector(label_x, label_y))))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#ffffff")
index = view.show_layout(text, False)
properties = lay.LayerPropertiesNode()
properties.source = "1/0@%d" % (index + 1)
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(picture)
lettering = view.get_pixels_with_options(columns, rows).to_bytes()
lettering = np.frombuffer(lettering[8:], "<u4").reshape(rows, columns)
paint((lettering >> 8 & 0xFF) > 128, (230, 230, 230))

# OUTPUT
pixels = np.clip(np.round(image), 0, 255).astype(np.uint32)
argb = (0xFF << 24) | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]
header = np.array([columns, rows], "<u4").tobytes()
png = lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes()).to_png_data()

# A tEXt chunk after IHDR records the generator in the file itself.
note = b"Software\0generated by flow/scripts/spot_png.py from " + arguments.gds.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
ihdr_end = 8 + 8 + 13 + 4
with open(arguments.png, "wb") as handle:
    handle.write(png[:ihdr_end] + chunk + png[ihdr_end:])

print("spot_png: %s window %s shapes %s" % (arguments.png, window, " ".join("%s=%d" % item for item in counts.items())))
