#!/usr/bin/env python3
"""Ring pin alignment of a bme database: each north output over its south twin."""

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])

TWINS = [("ring_clk_in", "ring_clk_out"), ("ring_valid_in", "ring_valid_out")]
TWINS += [(f"ring_data_in[{bit}]", f"ring_data_out[{bit}]") for bit in range(12)]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", help=".odb database with placed pins")
args = parser.parse_args()
failures = []


def fail(message):
    print(f"ring_pins: {message}\nring_pins: FAIL")
    sys.exit(1)


def check(ok, text):
    print(f"ring_pins: {'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


if not Path(args.database).is_file():
    fail(f"cannot read {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{args.database} holds no block")
um = block.getDefUnits()
die = block.getDieArea()
print(f"ring_pins: {args.database}")


def pin(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    placed = [bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER") for bpin in bterm.getBPins()]
    if not boxes or not all(placed):
        fail(f"{name} has no placed pin")
    layers = {box.getTechLayer().getName() for box in boxes}
    if len(layers) != 1:
        fail(f"{name} is on {sorted(layers)}; one layer expected")
    box = bterm.getBBox()
    return box, boxes[0].getTechLayer()


# Each pair
worst = 0
for south_name, north_name in TWINS:
    south, south_layer = pin(south_name)
    north, north_layer = pin(north_name)
    pitch = north_layer.getPitchX() if north_layer.hasXYPitch() else north_layer.getPitch()
    offset = abs((north.xMin() + north.xMax()) - (south.xMin() + south.xMax())) / 2
    worst = max(worst, offset)
    problems = []
    if south.yMin() != die.yMin() or south.xMin() < die.xMin() or south.xMax() > die.xMax():
        problems.append(f"{south_name} off the south edge")
    if north.yMax() != die.yMax() or north.xMin() < die.xMin() or north.xMax() > die.xMax():
        problems.append(f"{north_name} off the north edge")
    if south_layer.getName() != north_layer.getName():
        problems.append(f"{south_name} on {south_layer.getName()}")
    if offset > pitch:
        problems.append(f"more than one {north_layer.getName()} track ({pitch / um:.3f} um) apart")
    check(not problems, f"{north_name} at x {(north.xMin() + north.xMax()) / 2 / um:.3f} um over {south_name} at "
          f"{(south.xMin() + south.xMax()) / 2 / um:.3f} um, {north_layer.getName()}{'; ' if problems else ''}{', '.join(problems)}")

print(f"ring_pins: largest offset {worst / um:.3f} um over {len(TWINS)} pairs")
print(f"ring_pins: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
