#!/usr/bin/env python3
"""Feed points of the chip's bumps on the block's M9 straps, as TOML for signoff/bme.toml [power].

Usage: scripts/power_sources.py DATABASE.odb

Each rail has 16 um pads on a 50 um grid, VDD at (25 + 50 i, 25 + 50 j) and VSS
offset by 25 um in both directions. A pad feeds the nearest M9 strap of its
rail, over the 16 um that the pad covers, at a point every 4 um.
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

PAD_UM = 16.0
PITCH_UM = 50.0
STEP_UM = 4.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
um = float(block.getDefUnits())
die = block.getDieArea()
width, height = die.dx() / um, die.dy() / um

straps = {}
for net_name in FIRST:
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9" and box.getDY() > box.getDX():
                straps.setdefault(net_name, []).append(((box.xMin() + box.xMax()) / 2 / um, box.yMin() / um, box.yMax() / um))
    if not straps.get(net_name):
        sys.exit(f"power_sources: no vertical M9 straps on {net_name}")

print(f"# Written by scripts/power_sources.py from {sys.argv[1]}")
print("[power]")
for net_name, (x0, y0) in FIRST.items():
    points = []
    x = x0
    while x < width:
        y = y0
        while y < height:
            strap_x, low, high = min(straps[net_name], key=lambda strap: abs(strap[0] - x))
            if abs(strap_x - x) > PAD_UM / 2:
                sys.exit(f"power_sources: no {net_name} strap under the pad at ({x}, {y})")
            along = y - PAD_UM / 2
            while along <= y + PAD_UM / 2 + 1e-6:
                if low <= along <= high:
                    points.append(f'["M9", {strap_x:.3f}, {along:.3f}]')
                along += STEP_UM
            y += PITCH_UM
        x += PITCH_UM
    print(f"sources.{net_name} = [{', '.join(points)}]")
