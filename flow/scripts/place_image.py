#!/usr/bin/env python3
"""Picture of the placed bme from the boxes that place_report.tcl writes.

Usage: place_image.py BOXES_TSV PNG [WIDTH_PIXELS]
SRAMs are orange, flops blue, buffers and inverters green, other logic grey,
taps black, pins red, and spare cells magenta inside a magenta frame for
each cluster. A patch's picture adds the used spares in red, each inside a
red frame, and its rerouted wires in black.
"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Drawing order and colours
styles = {
    "die": (0xffffff, 0x000000, 1),
    "logic": (0xb8b8b8, 0xb8b8b8, 0),
    "buffer": (0x40a040, 0x40a040, 0),
    "flop": (0x3060c0, 0x3060c0, 0),
    "tap": (0x202020, 0x202020, 0),
    "sram": (0xe09040, 0x804000, 0),
    "pin": (0xd00000, 0xd00000, 0),
    "cluster": (0xffffff, 0xd000d0, 1),
    "spare": (0xd000d0, 0xd000d0, 0),
    "wire": (0x000000, 0x000000, 0),
    "used": (0xff0000, 0xff0000, 0),
    "mark": (0xffffff, 0xff0000, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bme")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (fill, frame, dither) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{list(styles).index(kind)}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    if kind in ("cluster", "mark"):
        node.width = 2
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"place_image: wrote {png_path} ({width} x {height})")
