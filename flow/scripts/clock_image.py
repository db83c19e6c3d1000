#!/usr/bin/env python3
"""Picture of bme after the clock tree: registers by unit, SRAMs, and the clk tree by level.

Usage: clock_image.py BOXES_TSV PNG [WIDTH_PIXELS]
"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

units = {
    "u_block_in": 0x8dd3c7,
    "u_win_load": 0xbebada,
    "u_window": 0xfb8072,
    "u_hash_table": 0x80b1d3,
    "u_pair": 0xfdb462,
    "u_refine": 0xb3de69,
    "u_cost": 0xfccde5,
    "u_ctrl": 0xffed6f,
    "u_ring": 0xbc80bd,
}

# Net styles: color, line width in pixels and label
# The top tree's levels differ in width as well as color, since their nets
# cross near the root.
tree_styles = [
    (0x000000, 7, "trunk"),
    (0xc00000, 6, "tree level 1"),
    (0xff7000, 5, "tree level 2"),
    (0xe8b800, 4, "tree level 3"),
]
net_styles = {
    "tap": (0x00a000, 2, "tap to gates"),
    "gate": (0x1f5fd0, 2, "gate to leaves"),
    "leaf": (0x787878, 1, "leaf to registers"),
    "ring": (0x8000a0, 1, "ring clock"),
}
markers = {
    "leaf": (0x303030, 3, "leaf buffer"),
    "gate": (0x1f5fd0, 7, "clock gate"),
    "group": (0x00b0b0, 7, "group buffer"),
    "ring": (0x8000a0, 6, "ring buffer"),
    "node": (0xffffff, 9, "tree node"),
    "trunk": (0x000000, 9, "trunk buffer"),
}

# Layers in drawing order, each (fill, frame, line width, hollow)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bme")
styles = []
layers = {}


def layer(key, fill, frame, line_width=1, hollow=False):
    layers[key] = layout.layer(len(styles), 0)
    styles.append((fill, frame, line_width, hollow))


layer("die", 0xffffff, 0x000000, hollow=True)
layer("logic", 0xeaeaea, 0xeaeaea)
layer("sram", 0xf4ead6, 0x806020)
for unit, color in units.items():
    layer(("register", unit), color, color)
layer("register", 0xa0a0a0, 0xa0a0a0)
for style in ["leaf", "gate", "ring", "tap"]:
    color, line_width = net_styles[style][:2]
    layer(("net", style), color, color, line_width)
for level in reversed(range(len(tree_styles))):
    color, line_width = tree_styles[level][:2]
    layer(("tree", level), color, color, line_width)
for role, (color, size, text) in markers.items():
    layer(("marker", role), color, 0x000000 if size > 3 else color)
layer("text", 0x000000, 0x000000)

# Boxes and nets
die = None
cells = []
nets = []
with open(boxes_path) as boxes:
    for line in boxes:
        words = line.split()
        if words[0] == "die":
            die = db.Box(*map(int, words[1:5]))
        elif words[0] == "cell":
            cells.append((words[1], words[2], db.Box(*map(int, words[3:7]))))
        elif words[0] == "net":
            numbers = list(map(int, words[3:]))
            points = [db.Point(numbers[k], numbers[k + 1]) for k in range(0, len(numbers), 2)]
            nets.append((words[1], int(words[2]), points))

# Marker sizes and the legend are set in pixels of the picture, which has a
# margin of 4 pixels around the die.
pixel = die.width() // (width - 8)

# The tree levels count from the root's input net, which is the trunk's last.
trunk_levels = [level for style, level, points in nets if style == "trunk"]
root_level = max(trunk_levels)

# Logic cells are drawn as the area they fill, closed over the gaps
# between rows, since single cells turn into noise at this size.
logic = db.Region()
top.shapes(layers["die"]).insert(die)
for unit, role, box in cells:
    if role == "logic":
        logic.insert(box)
        continue
    if role == "sram":
        top.shapes(layers["sram"]).insert(box)
    elif role in markers:
        size = markers[role][1] * pixel
        center = box.center()
        top.shapes(layers[("marker", role)]).insert(db.Box(center.x - size // 2, center.y - size // 2,
                                                           center.x + size // 2, center.y + size // 2))
    elif role == "delay":
        continue
    else:
        key = (role, unit)
        top.shapes(layers.get(key, layers[role])).insert(box)

closing = 2 * pixel
top.shapes(layers["logic"]).insert(logic.sized(closing).sized(-closing))

# Nets are drawn as stars, one straight line from the driver to every load.
for style, level, points in nets:
    if style in ("trunk", "tree"):
        key = ("tree", min(max(level - root_level, 0), len(tree_styles) - 1))
    else:
        key = ("net", style)
    driver, *loads = points
    for load in loads:
        top.shapes(layers[key]).insert(db.Edge(driver, load))

# Legend
generator = db.TextGenerator.default_generator()
text_height = 10 * pixel
magnification = text_height * layout.dbu / generator.dheight()
row_height = 20 * pixel
sample_length = 28 * pixel


def label(text, x, y):
    region = generator.text(text, layout.dbu, magnification).moved(x, y - text_height // 2)
    top.shapes(layers["text"]).insert(region)
    return region.bbox().right + 18 * pixel


x = die.left + 8 * pixel
y = die.bottom - 16 * pixel
for level, (color, line_width, text) in enumerate(tree_styles):
    top.shapes(layers[("tree", level)]).insert(db.Edge(x, y, x + sample_length, y))
    x = label(text, x + sample_length + 6 * pixel, y)
for style in ["tap", "gate"]:
    top.shapes(layers[("net", style)]).insert(db.Edge(x, y, x + sample_length, y))
    x = label(net_styles[style][2], x + sample_length + 6 * pixel, y)

x = die.left + 8 * pixel
y -= row_height
for style in ["leaf", "ring"]:
    top.shapes(layers[("net", style)]).insert(db.Edge(x, y, x + sample_length, y))
    x = label(net_styles[style][2], x + sample_length + 6 * pixel, y)
for role in ["trunk", "node", "gate", "group", "leaf", "ring"]:
    color, size, text = markers[role]
    half = size * pixel // 2
    top.shapes(layers[("marker", role)]).insert(db.Box(x, y - half, x + 2 * half, y + half))
    x = label(text, x + 2 * half + 6 * pixel, y)

x = die.left + 8 * pixel
y -= row_height
x = label("registers:", x, y)
for unit in units:
    top.shapes(layers[("register", unit)]).insert(db.Box(x, y - 5 * pixel, x + 16 * pixel, y + 5 * pixel))
    x = label(unit.removeprefix("u_"), x + 22 * pixel, y)
top.shapes(layers["sram"]).insert(db.Box(x, y - 5 * pixel, x + 16 * pixel, y + 5 * pixel))
label("SRAM", x + 22 * pixel, y)

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (fill, frame, line_width, hollow) in enumerate(styles):
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = line_width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)

frame = db.Box(die.left - 4 * pixel, y - row_height // 2 - 2 * pixel, die.right + 4 * pixel, die.top + 4 * pixel)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(png_path, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
print(f"clock_image: wrote {png_path} ({width} x {height})")
