#!/usr/bin/env python3
"""Outline and utilization of bme at the floorplan, and of a later database."""

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])

# The die height is on a 2.16 um grid, and half a step moves the
# utilization by about one point, so the start is held to 54% within one.
START_PCT = 54.0
START_TOLERANCE_PCT = 1.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("floorplan", help="floorplan database (2_floorplan.odb)")
parser.add_argument("later", nargs="?", help="placed or final database, for its utilization")
parser.add_argument("--released", action="store_true",
                    help="the first database is a released layout, not a floorplan: its starting utilization "
                         "was judged in its own release and is only printed")
args = parser.parse_args()
failures = []


def check(ok, text):
    print(f"outline_check: {'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def load(path):
    if not Path(path).is_file():
        print(f"outline_check: cannot read {path}\noutline_check: FAIL")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not list(block.getRows()):
        print(f"outline_check: {path} holds no floorplan\noutline_check: FAIL")
        sys.exit(1)
    return block


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def utilization(block):
    """Standard cells (fill, decap and taps left out) and macros over the core."""
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.getType() not in PHYSICAL:
            cells += area
    core = block.getCoreArea()
    um2 = block.getDefUnits() ** 2
    return 100 * (cells + macros) / (core.dx() * core.dy()), cells / um2, macros / um2


# Outline
block = load(args.floorplan)
um = block.getDefUnits()
die, core = block.getDieArea(), block.getCoreArea()
site = next(iter(block.getRows())).getSite()
print(f"outline_check: {args.floorplan}")
print(f"outline_check: die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, core {core.dx() / um:.3f} x {core.dy() / um:.3f} um")
print(f"outline_check: site {site.getName()} {site.getWidth() / um:.3f} x {site.getHeight() / um:.3f} um")
check(abs(die.dy() - die.dx() / 2) <= site.getHeight(),
      f"die {die.dx() / die.dy():.4f}:1, height {die.dy() / um:.3f} um against {die.dx() / 2 / um:.3f} um for 2:1 (one row, {site.getHeight() / um:.3f} um)")

# Starting utilization
percent, cells, macros = utilization(block)
if args.released:
    print(f"outline_check: utilization of the released layout {percent:.2f}% ({cells:.0f} um2 cells, "
          f"{macros:.0f} um2 macros), judged at its own floorplan, not here")
else:
    check(abs(percent - START_PCT) <= START_TOLERANCE_PCT,
          f"starting utilization {percent:.2f}% ({cells:.0f} um2 cells, {macros:.0f} um2 macros; {START_PCT:.0f}% within {START_TOLERANCE_PCT:.0f} point)")

# Later database
if args.later:
    later = load(args.later)
    print(f"outline_check: {args.later}")
    check(corners(later.getDieArea()) == corners(die) and corners(later.getCoreArea()) == corners(core),
          "die and core as at the floorplan")
    percent, cells, macros = utilization(later)
    print(f"outline_check: utilization {percent:.2f}% ({cells:.0f} um2 cells, {macros:.0f} um2 macros), not judged")

print(f"outline_check: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
