#!/usr/bin/env python3
"""Holds a placed bme database and the flow's settings to the floorplan targets.

Usage: check_floorplan.py PLACED_ODB [SYNTH_ODB]
SYNTH_ODB, for the starting utilization, defaults to 1_synth.odb beside PLACED_ODB.

Seen to fail on a bad input: tests/cases/floorplan_bad_orientation.tcl turns
u_pix_r0_odd to MX, and the orientation, north edge and keep-out checks then
fail ('make -f flow/flow.mk check-floorplan-bad').
"""

import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
HALO_UM = 2.0
TRACK_UM = 0.048
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"

# SRAM columns from west to east, each with its wrappers north to south
COLUMNS = [
    ("H0", ["u_hash_r0_b0", "u_hash_r0_b1"], "MY"),
    ("H1", ["u_hash_r1_b0", "u_hash_r1_b1"], "R0"),
    ("P0e", ["u_pix_r0_even"], "MY"),
    ("P0o", ["u_pix_r0_odd"], "R0"),
    ("P1e", ["u_pix_r1_even"], "MY"),
    ("P1o", ["u_pix_r1_odd"], "R0"),
]

failures = []


def check(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


placed_path = Path(sys.argv[1])
block = load(placed_path)
synth = load(sys.argv[2] if len(sys.argv) > 2 else placed_path.parent / "1_synth.odb")
um = float(block.getDefUnits())
die, core = block.getDieArea(), block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# Outline and utilization
ratio = die.dx() / die.dy()
check(abs(ratio - 2.0) < 0.01, f"outline {die.dx() / um:.2f} x {die.dy() / um:.2f} um, {ratio:.3f}:1 (2:1)")



def start_master(master):
    # Flops enter placement as their scan twins, as the outline is sized
    match = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)", master.getName())
    if match:
        twin = synth.getDb().findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
        if twin:
            return twin
    return master


start_area = sum(start_master(inst.getMaster()).getWidth() * start_master(inst.getMaster()).getHeight()
                 for inst in synth.getInsts())
utilization = 100 * start_area / (core.dx() * core.dy())
check(53.0 <= utilization <= 55.0, f"starting utilization {utilization:.1f}% (54%, within one point)")

# SRAM columns
found = {}
for column, wrappers, orient in COLUMNS:
    for wrapper in wrappers:
        named = [inst for inst in macros if re.search(rf"{wrapper}[./]u_macro$", inst.getName())]
        check(len(named) == 1, f"{wrapper}: one SRAM found")
        if named:
            found[wrapper] = named[0]
            check(named[0].getOrient() == orient, f"{wrapper}: {named[0].getOrient()} ({orient})")
check(len(found) == len(macros), f"{len(macros)} macros, {len(found)} of them in the columns")

west_edges = []
for column, wrappers, _ in COLUMNS:
    boxes = [found[wrapper].getBBox() for wrapper in wrappers if wrapper in found]
    if not boxes:
        continue
    check(boxes[0].yMax() == core.yMax(), f"{column}: flush with the north core edge")
    for upper, lower in zip(boxes, boxes[1:]):
        check(lower.yMax() <= upper.yMin(), f"{column}: {wrappers[0]} stands over {wrappers[1]}")
    west_edges.append(boxes[0].xMin())
check(west_edges == sorted(west_edges), "columns in the order H0, H1, P0e, P0o, P1e, P1o from west to east")

# Keep-outs
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


halo = round(HALO_UM * um)
keepouts = [(left - halo, bottom - halo, right + halo, top + halo)
            for left, bottom, right, top in (corners(inst.getBBox()) for inst in macros)]
rows_in = [row.getName() for row in block.getRows() if any(overlap(corners(row.getBBox()), keepout) for keepout in keepouts)]
check(not rows_in, f"no row within {HALO_UM} um of an SRAM ({len(rows_in)} found)")
cells_in = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
            and any(overlap(corners(inst.getBBox()), keepout) for keepout in keepouts)]
check(not cells_in, f"no standard cell within {HALO_UM} um of an SRAM ({len(cells_in)} found{': ' + cells_in[0] if cells_in else ''})")

# Pins
order = {}
for line in (ROOT / "flow" / "pin_order.cfg").read_text().splitlines():
    if line.strip() and not line.lstrip().startswith("#"):
        edge, *names = line.split()
        order[edge] = names


def bits(name):
    exact = block.findBTerm(name)
    if exact:
        return [exact]
    matched = [(int(m[1]), bterm) for bterm in block.getBTerms() if (m := re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", bterm.getName()))]
    return [bterm for _, bterm in sorted(matched, key=lambda pair: pair[0])]


def spot(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, box


listed = set()
for edge, names in order.items():
    bterms = [bterm for name in names for bterm in bits(name)]
    check(all(bits(name) for name in names), f"{edge}: every name in pin_order.cfg is a port")
    listed |= {bterm.getName() for bterm in bterms}
    on_edge = {"west": lambda b: b.xMin() == die.xMin(), "east": lambda b: b.xMax() == die.xMax(),
               "south": lambda b: b.yMin() == die.yMin(), "north": lambda b: b.yMax() == die.yMax()}[edge]
    off = [bterm.getName() for bterm in bterms if not on_edge(spot(bterm)[2])]
    check(not off, f"{edge}: {len(bterms)} pins on the {edge} edge ({len(off)} elsewhere)")
    along = [spot(bterm)[1 if edge in ("west", "east") else 0] for bterm in bterms]
    check(along == sorted(along) and len(set(along)) == len(along), f"{edge}: pins in the order of pin_order.cfg")
check(listed == {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")},
      "every signal port is in pin_order.cfg")

clock = block.findBTerm("clk")
middle = (die.yMin() + die.yMax()) / 2
check(clock is not None and abs(spot(clock)[1] - middle) < 0.1 * die.dy(), "clk within a tenth of the die height of the west edge's middle")

apart, crossed = [], []
for south_name, north_name in zip(order["south"], order["north"]):
    for south, north in zip(bits(south_name), bits(north_name)):
        south_x, north_x = spot(south)[0], spot(north)[0]
        if abs(south_x - north_x) > TRACK_UM * um:
            apart.append(south.getName())
        if any(box.xMin() <= south_x <= box.xMax() for box in (inst.getBBox() for inst in macros)):
            crossed.append(south.getName())
check(not apart, f"ring pins of south and north within one track in x ({len(apart)} apart)")
check(not crossed, f"no SRAM between the south and north ring pins ({len(crossed)} crossed)")

# Layers
tech = block.getDataBase().getTech()
top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
check(all(tech.findLayer(name).getRoutingLevel() <= top for name in pin_layers), f"signal pins on {sorted(pin_layers)} (M7 at most)")
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)} ({SUPPLY_PIN_LAYER})")

settings = (ROOT / "flow" / "config.mk").read_text()
routing = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
check(routing is not None and tech.findLayer(routing[1]).getRoutingLevel() <= top,
      f"flow's MAX_ROUTING_LAYER is {routing[1] if routing else 'unset'} (M7 at most)")

print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
