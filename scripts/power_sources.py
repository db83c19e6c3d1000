#!/usr/bin/env python3
"""Feed points of the chip's bumps on the block's M9 straps, as TOML for a sign-off [power] table.

Usage: scripts/power_sources.py DATABASE.odb [--copy K] [--config BASE.toml]

Each rail has 16 um pads on a 50 um grid, in the chip's coordinates VDD at
(25 + 50 i, 25 + 50 j) and VSS offset by 25 um in both directions. Copy K of
the stack stands K die heights above copy 0, so it sees the rows shifted down
by K times the height. A pad feeds the nearest M9 strap of its rail, over the
part of its 16 um that lies on the die, at a point every 4 um.

With --config the whole configuration is written: BASE.toml with its
sources lines replaced, and nothing else changed.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", __file__, *sys.argv[1:]])

PAD_UM = 16.0
PITCH_UM = 50.0
STEP_UM = 4.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--copy", type=int, default=0)
parser.add_argument("--config")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
um = float(block.getDefUnits())
die = block.getDieArea()
width, height = die.dx() / um, die.dy() / um
shift = args.copy * height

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

# Bump rows over this copy
# Rows are counted from the chip's first one, and a pad that overhangs the
# copy's south or north edge still feeds the part of the strap under it.
lines = []
for net_name, (x0, y0) in FIRST.items():
    points = []
    x = x0
    while x < width:
        row = 0
        while True:
            y = round(y0 + row * PITCH_UM - shift, 3)
            row += 1
            if y + PAD_UM / 2 < 0:
                continue
            if y - PAD_UM / 2 >= height:
                break
            strap_x, low, high = min(straps[net_name], key=lambda strap: abs(strap[0] - x))
            if abs(strap_x - x) > PAD_UM / 2:
                sys.exit(f"power_sources: no {net_name} strap under the pad at ({x}, {y})")
            along = y - PAD_UM / 2
            while along <= y + PAD_UM / 2 + 1e-6:
                if low <= along <= high:
                    points.append(f'["M9", {strap_x:.3f}, {along:.3f}]')
                along += STEP_UM
        x += PITCH_UM
    lines.append(f"sources.{net_name} = [{', '.join(points)}]")

if args.config is None:
    print(f"# Written by scripts/power_sources.py from {args.database}")
    print("[power]")
    print("\n".join(lines))
    sys.exit(0)

# Whole configuration from the base one
with open(args.config) as base:
    text = base.read().splitlines()
replaced = [line for line in text if line.startswith("sources.")]
if [line.split("=")[0] for line in replaced] != [line.split("=")[0] for line in lines]:
    sys.exit(f"power_sources: {args.config} has no sources lines for {', '.join(FIRST)} in that order")
print(f"# Written by scripts/power_sources.py from {args.config}, with the bump rows of copy {args.copy}")
written = iter(lines)
for line in text:
    print(next(written) if line.startswith("sources.") else line)
