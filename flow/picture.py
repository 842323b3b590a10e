"""Draws the placed block from a box dump (report.tcl) as a small PNG: python3 picture.py BOXES PNG"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH, HEIGHT = 800, 540

# Unit colors in legend order
# The reset synchronizers and run_mode are small instances of the top module and take its color.
UNITS = [
    ("combiner", 0xE6194B),
    ("store", 0xF58231),
    ("interp", 0x3CB44B),
    ("banks", 0x4363D8),
    ("peaks", 0x911EB4),
    ("txid", 0x42D4F4),
    ("stream", 0xF032E6),
    ("registers", 0xBFEF45),
    ("engine", 0x9A6324),
    ("port", 0x008080),
    ("top", 0x505050),
    ("clock", 0x000000),
]
LEGEND_NAMES = {"port": "port/target", "top": "top level", "clock": "clock tree"}
UNIT_OF_PREFIX = {"target": "port", "cfg_reset_sync": "top", "dsp_reset_sync": "top", "run_mode": "top"}
MACRO_LABELS = {
    "store/store_0/macro": "S0",
    "store/store_1/macro": "S1",
    "store/store_2/macro": "S2",
    "store/store_3/macro": "S3",
    "banks/bank_g1_p1/macro": "G1 odd",
    "banks/bank_g1_p0/macro": "G1 even",
    "banks/bank_g2_p1/macro": "G2 odd",
    "banks/bank_g2_p0/macro": "G2 even",
}


def unit_of(name):
    # Tree buffers are named after the net they drive, escaped slashes and all
    if name.startswith(("clkbuf", "clk_dsp_", "clk_cfg_")):
        return "clock"
    if "/" not in name:
        return "top"
    prefix = name.split("/")[0]
    return UNIT_OF_PREFIX.get(prefix, prefix)


def fail(message):
    sys.exit(f"picture.py: {message}")


def read_boxes(path):
    dbu = None
    records = {"die": [], "core": [], "macro": [], "cell": [], "pin": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:1] == ["dbu"] and len(fields) == 2:
                dbu = int(fields[1])
            elif fields[:1] and fields[0] in records and len(fields) == 6:
                # Fill cells after routing would cover the whole core
                if fields[0] == "cell" and fields[1].startswith("FILLER"):
                    continue
                records[fields[0]].append((fields[1], *map(int, fields[2:6])))
            else:
                fail(f"{path}:{number}: unexpected line")
    if not dbu:
        fail(f"{path} gives no database unit")
    return dbu, records


if len(sys.argv) != 3:
    fail("usage: picture.py BOXES PNG")
boxes_path, png_path = sys.argv[1], sys.argv[2]
dbu, records = read_boxes(boxes_path)

# Sanity of the dump
if len(records["die"]) != 1 or len(records["core"]) != 1:
    fail(f"{boxes_path} has no single die and core box")
missing = set(MACRO_LABELS) - {name for name, *_ in records["macro"]}
if missing:
    fail(f"macros missing from {boxes_path}: {' '.join(sorted(missing))}")
units = {unit for unit, _ in UNITS}
unknown = sorted({unit_of(name) for name, *_ in records["cell"]} - units)
if unknown:
    fail(f"cells of unknown units in {boxes_path}: {' '.join(unknown)}")
if len(records["cell"]) < 1000:
    fail(f"only {len(records['cell'])} cells in {boxes_path}")

# Layout in database units of the dump
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("tlde")
layer_of = {}
for index, (unit, _) in enumerate(UNITS):
    layer_of[unit] = layout.layer(index + 1, 0)
core_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
frame_layer = layout.layer(104, 0)
legend_layer = layout.layer(105, 0)

for name, x0, y0, x1, y1 in records["cell"]:
    top.shapes(layer_of[unit_of(name)]).insert(db.Box(x0, y0, x1, y1))

for name, x0, y0, x1, y1 in records["macro"]:
    top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))
    label = MACRO_LABELS.get(name, name.split("/")[-2])
    text = db.Text(label, db.Trans((x0 + x1) // 2, (y0 + y1) // 2))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

_, x0, y0, x1, y1 = records["core"][0]
top.shapes(core_layer).insert(db.Box(x0, y0, x1, y1))
_, die_x0, die_y0, die_x1, die_y1 = records["die"][0]
top.shapes(frame_layer).insert(db.Box(die_x0, die_y0, die_x1, die_y1))

# Scale of about 680 px across the die, with the legend in the strip below it
die_width = die_x1 - die_x0
pixel = die_width / 680


def pixels(count):
    return int(count * pixel)


# Pins are far below a pixel, so each gets a mark of about three pixels.
mark = pixels(1.5)
for name, x0, y0, x1, y1 in records["pin"]:
    x, y = (x0 + x1) // 2, (y0 + y1) // 2
    top.shapes(pin_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))


# KLayout marks every text origin with a dot. The legend texts start inside their swatch, on a layer drawn
# underneath, so the swatch hides the dot.
def add_legend(label, x, y):
    text = db.Text(" " + label, db.Trans(x, y))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(legend_layer).insert(text)


# Legend and scale bar
# Two rows, each column as wide as its longer name in the 10 px bitmap font
swatch = pixels(10)
row = pixels(18)
legend_y = die_y0 - pixels(16)
names = [LEGEND_NAMES.get(unit, unit) for unit, _ in UNITS]
x = die_x0
for index, (unit, _) in enumerate(UNITS):
    y = legend_y - (index % 2) * row
    top.shapes(layer_of[unit]).insert(db.Box(x, y - swatch, x + swatch, y))
    add_legend(names[index], x + swatch - pixels(3), y - swatch // 2)
    if index % 2:
        x += pixels(10 * max(len(names[index - 1]), len(names[index])) + 34)

bar = 250 * dbu
bar_x = x
bar_y = legend_y - row - swatch // 2
top.shapes(pin_layer).insert(db.Box(bar_x, bar_y - pixels(2), bar_x + bar, bar_y + pixels(2)))
add_legend("250 um", bar_x + bar - pixels(3), bar_y)

# View
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.max_hier()


def add_layer(index, color, frame=None, dither=0):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# The last layer in the list is drawn on top.
view.clear_layers()
add_layer(legend_layer, 0x000000)
add_layer(frame_layer, 0xC0C0C0, dither=1)
for unit, color in UNITS:
    add_layer(layer_of[unit], color)
add_layer(macro_layer, 0xB0B0B0, frame=0x606060)
add_layer(core_layer, 0x000000, dither=1)
add_layer(pin_layer, 0x000000)
add_layer(text_layer, 0x000000)

left = die_x0 - pixels(60)
upper = die_y1 + pixels(20)
view.zoom_box(db.DBox(left / dbu, (upper - pixels(HEIGHT)) / dbu, (left + pixels(WIDTH)) / dbu, upper / dbu))
view.save_image(png_path, WIDTH, HEIGHT)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    fail(f"klayout wrote no image to {png_path}")
print(f"picture.py: {len(records['cell'])} cells, {len(records['macro'])} macros, "
      f"{len(records['pin'])} pins drawn to {png_path}")
