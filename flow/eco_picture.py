"""Draws the ECO's patch from eco_picture.tcl's dump as a small PNG: python3 eco_picture.py BOXES PNG"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH, HEIGHT = 800, 560
KINDS = [("cell", 0xD0D0D0), ("spare", 0x8DB6E8), ("changed", 0xF58231), ("used", 0xE6194B)]
LABELS = {"cell": "other cells", "spare": "unused spares", "changed": "rewired cells", "used": "spares used"}


def fail(message):
    sys.exit(f"eco_picture.py: {message}")


if len(sys.argv) != 3:
    fail("usage: eco_picture.py BOXES PNG")
dbu = None
records = {kind: [] for kind, _ in KINDS}
records["macro"] = []
lines = []
with open(sys.argv[1]) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if fields[:1] == ["dbu"] and len(fields) == 2:
            dbu = int(fields[1])
        elif fields[:1] and fields[0] in records and len(fields) == 6:
            records[fields[0]].append(tuple(map(int, fields[2:6])))
        elif fields[:1] == ["line"] and len(fields) == 6:
            lines.append(tuple(map(int, fields[2:6])))
        else:
            fail(f"{sys.argv[1]}:{number}: unexpected line")
if not dbu or not records["used"] or not lines:
    fail(f"{sys.argv[1]} has no database unit, used spare or connection")

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
layer_of = {kind: layout.layer(index + 1, 0) for index, (kind, _) in enumerate(KINDS)}
macro_layer = layout.layer(50, 0)
line_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)
# Window around the patch, with a margin of 60 um
points = [(x, y) for x0, y0, x1, y1 in lines for x, y in ((x0, y0), (x1, y1))]
margin = 60 * dbu
left = min(x for x, _ in points) - margin
right = max(x for x, _ in points) + margin
bottom = min(y for _, y in points) - margin
upper = max(y for _, y in points) + margin
pixel = max((right - left) / WIDTH, (upper - bottom) / (HEIGHT - 60))

# Cells that the patch touched get a mark of at least 8 px, drawn over the rest.
for kind, _ in KINDS:
    for x0, y0, x1, y1 in records[kind]:
        if kind in ("used", "changed"):
            half = int(4 * pixel)
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = min(x0, x - half), min(y0, y - half), max(x1, x + half), max(y1, y + half)
        top.shapes(layer_of[kind]).insert(db.Box(x0, y0, x1, y1))
for box in records["macro"]:
    top.shapes(macro_layer).insert(db.Box(*box))
for x0, y0, x1, y1 in lines:
    top.shapes(line_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(1.5 * pixel)))

# Legend below the window, one swatch a kind
swatch = int(10 * pixel)
x = left
y = bottom - int(20 * pixel)
for kind, _ in KINDS:
    top.shapes(layer_of[kind]).insert(db.Box(x, y - swatch, x + swatch, y))
    text = db.Text(" " + LABELS[kind], db.Trans(x + swatch, y - swatch // 2))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
    x += int((10 * len(LABELS[kind]) + 40) * pixel)
bar = 50 * dbu
top.shapes(line_layer).insert(db.Box(x, y - swatch // 2 - int(2 * pixel), x + bar, y - swatch // 2 + int(2 * pixel)))
text = db.Text(" 50 um", db.Trans(x + bar, y - swatch // 2))
text.valign = db.VAlign.VAlignCenter
top.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(index, color, frame=None, dither=0):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


add_layer(macro_layer, 0xB0B0B0, frame=0x606060)
for kind, color in KINDS:
    add_layer(layer_of[kind], color)
add_layer(line_layer, 0x000000)
add_layer(layer_of["changed"], 0xF58231)
add_layer(layer_of["used"], 0xE6194B)
add_layer(text_layer, 0x000000)
view.zoom_box(db.DBox(left / dbu, (upper - HEIGHT * pixel) / dbu, (left + WIDTH * pixel) / dbu, upper / dbu))
view.save_image(sys.argv[2], WIDTH, HEIGHT)
if not os.path.isfile(sys.argv[2]) or os.path.getsize(sys.argv[2]) == 0:
    fail(f"klayout wrote no image to {sys.argv[2]}")
print(f"eco_picture.py: {len(records['used'])} spares used, {len(records['changed'])} cells rewired, "
      f"{len(lines)} connections drawn to {sys.argv[2]}")
