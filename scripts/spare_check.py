#!/usr/bin/env python3
"""Spare cell clusters of a bme database against the database they were placed in."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_")
CLUSTER = re.compile(r"^(spare_c\d+)_")
TIE = re.compile(r"^TIE(LO|HI)")
FLOP = re.compile(r"^(SDF|DFF)")
SHARE_PCT = (1.0, 3.0)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", help="final .odb database")
parser.add_argument("start", help=".odb database in which the spares were placed")
parser.add_argument("--mix", required=True, help="cluster mix, as MASTER:COUNT words")
parser.add_argument("--reach", type=float, default=25.0, help="largest Manhattan distance from a cell to a complete cluster's centre, um")
parser.add_argument("--used", help="spares that a metal-only change made function cells, a tab-separated list "
                    "with a header and the columns instance, master and cluster")
args = parser.parse_args()
failures = []


def fail(message):
    print(f"spare_check: {message}\nspare_check: FAIL")
    sys.exit(1)


def check(ok, text):
    print(f"spare_check: {'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def listed(names):
    return f": {', '.join(sorted(names)[:5])}{' ...' if len(names) > 5 else ''}" if names else ""


def load(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


mix = Counter()
for word in args.mix.split():
    if not re.fullmatch(r"\S+:\d+", word):
        fail(f"cannot read the mix entry '{word}'")
    master, count = word.split(":")
    mix[master] += int(count)

block = load(args.database)
start = load(args.start)
um = block.getDefUnits()
print(f"spare_check: {args.database} against {args.start}")


def spares_of(some_block):
    clusters = defaultdict(list)
    for inst in some_block.getInsts():
        if inst.getName().startswith("spare_"):
            match = CLUSTER.match(inst.getName())
            if not match:
                fail(f"{inst.getName()} names no cluster")
            clusters[match[1]].append(inst)
    return clusters


def inputs(inst):
    # Signal input pins and the tie that drives each
    found = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("SIGNAL", "CLOCK") or mterm.getIoType() != "INPUT":
            continue
        net = iterm.getNet()
        drivers = [] if net is None else [other.getInst().getName() for other in net.getITerms()
                                          if other.getMTerm().getIoType() == "OUTPUT"]
        found[mterm.getName()] = (net.getName() if net else None, tuple(sorted(drivers)))
    return found


def tied(cluster, net, drivers):
    return net is not None and len(drivers) == 1 and drivers[0].startswith(f"{cluster}_") \
        and TIE.match(block.findInst(drivers[0]).getMaster().getName()) is not None


def outputs_open(inst):
    return all(iterm.getNet() is None for iterm in inst.getITerms()
               if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and iterm.getMTerm().getIoType() == "OUTPUT"
               and not TIE.match(inst.getMaster().getName()))


def read_used(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in ("instance", "master", "cluster") if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        entry = dict(zip(header, fields))
        if entry["instance"] in used:
            fail(f"{path} line {number} names {entry['instance']} again")
        used[entry["instance"]] = (entry["master"], entry["cluster"])
    return used


def reach(groups, cells):
    centres = []
    for insts in groups:
        boxes = [inst.getBBox() for inst in insts]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
    if not centres:
        fail("no complete cluster")
    worst, worst_cell = -1.0, None
    beyond = 0
    for inst in cells:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres) / um
        if distance > args.reach:
            beyond += 1
        if distance > worst:
            worst, worst_cell = distance, inst
    return worst, worst_cell, beyond


# Clusters and their mix
clusters = spares_of(block)
start_clusters = spares_of(start)
if not start_clusters:
    fail(f"{args.start} holds no spare cell")
check(sorted(clusters) == sorted(start_clusters),
      f"{len(clusters)} clusters, {len(start_clusters)} placed at the start")

# Spares used by the change
# A used spare is a function cell from here on. It keeps its master and place
# and must drive a net. A used flop's SE and SI stay on its cluster's ties,
# which keeps it off the scan chains.
after_change = args.used is not None
used = {}
if after_change:
    used = read_used(args.used)
    start_spares = {inst.getName(): inst for insts in start_clusters.values() for inst in insts}
    wrong = []
    for name, (master, cluster) in used.items():
        spare = start_spares.get(name)
        if spare is None:
            wrong.append(f"{name} is no spare")
        elif spare.getMaster().getName() != master:
            wrong.append(f"{name} is {spare.getMaster().getName()}, not {master}")
        elif CLUSTER.match(name)[1] != cluster:
            wrong.append(f"{name} is not in {cluster}")
    check(not wrong, f"every used spare ({len(used)} listed) a spare of the start with its master and cluster "
          f"({len(wrong)} not{listed(wrong)})")

complete = {}
spent = {}
for name in sorted(clusters):
    have = Counter(inst.getMaster().getName() for inst in clusters[name])
    if have != mix:
        missing = mix - have
        extra = have - mix
        check(False, f"{name} is incomplete: missing {dict(missing)}, extra {dict(extra)}")
    elif any(inst.getName() in used for inst in clusters[name]):
        spent[name] = clusters[name]
    else:
        complete[name] = clusters[name]
if not after_change:
    check(len(complete) == len(start_clusters), f"{len(complete)} of {len(start_clusters)} clusters complete")
else:
    check(len(complete) + len(spent) == len(start_clusters),
          f"{len(complete) + len(spent)} of {len(start_clusters)} clusters hold their whole mix, used spares included")
    for name, insts in spent.items():
        names = sorted(inst.getName() for inst in insts if inst.getName() in used)
        print(f"spare_check: {name} no longer complete, {len(names)} used: {', '.join(names)}")
    print(f"spare_check: {len(complete)} of {len(start_clusters)} clusters complete after the change")

# Each spare against the start
moved, remastered, retied, untied, driven, touchable = [], [], [], [], [], []
used_open, used_flops, scan_untied = [], [], []
for name, insts in start_clusters.items():
    for old in insts:
        new = block.findInst(old.getName())
        if new is None:
            continue
        if new.getMaster().getName() != old.getMaster().getName():
            remastered.append(old.getName())
        if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient() \
                or new.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            moved.append(old.getName())
        old_inputs, new_inputs = inputs(old), inputs(new)

        if old.getName() in used:
            pins = ", ".join(f"{iterm.getMTerm().getName()} {iterm.getNet().getName() if iterm.getNet() else 'open'}"
                             for iterm in new.getITerms() if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"))
            print(f"spare_check: used {old.getName()} ({new.getMaster().getName()}): {pins}")
            if not any(iterm.getNet() is not None for iterm in new.getITerms()
                       if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "OUTPUT"):
                used_open.append(old.getName())
            if FLOP.match(new.getMaster().getName()):
                used_flops.append(old.getName())
                for pin in ("SE", "SI"):
                    if pin not in new_inputs or new_inputs[pin] != old_inputs.get(pin) or not tied(name, *new_inputs[pin]):
                        scan_untied.append(f"{old.getName()}/{pin}")
            continue

        if old_inputs != new_inputs:
            retied.append(old.getName())
        for pin, (net, drivers) in new_inputs.items():
            if not tied(name, net, drivers):
                untied.append(f"{old.getName()}/{pin}")
        if not outputs_open(new):
            driven.append(old.getName())
        if not FLOP.match(new.getMaster().getName()) and not new.isDoNotTouch():
            touchable.append(old.getName())

spare = "unused spare" if after_change else "spare"
check(not remastered, f"every spare keeps its master ({len(remastered)} changed{listed(remastered)})")
check(not moved, f"every spare keeps its place, orientation and fixed status ({len(moved)} moved{listed(moved)})")
check(not retied, f"every {spare} keeps its input connections ({len(retied)} changed{listed(retied)})")
check(not untied, f"every input{' of an unused spare' if after_change else ''} tied by a tie cell of its own cluster "
      f"({len(untied)} not{listed(untied)})")
check(not driven, f"every {spare} output open ({len(driven)} connected{listed(driven)})")
check(not touchable, f"every {'unused ' if after_change else ''}combinational spare and tie don't-touch "
      f"({len(touchable)} not{listed(touchable)})")
if after_change:
    check(not used_open, f"every used spare drives a net ({len(used_open)} open{listed(used_open)})")
    if used_flops:
        check(not scan_untied, f"every used flop keeps SE and SI on its cluster's ties, off the scan chains "
              f"({len(scan_untied)} of {2 * len(used_flops)} pins not{listed(scan_untied)})")
    else:
        print("spare_check: no spare flop used")

# Area
function_area = 0
spare_area = 0
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / um / um
    if inst.getName().startswith("spare_") and inst.getName() not in used:
        spare_area += area
    else:
        function_area += area
        cells.append(inst)
if not cells:
    fail("no function cell")
share = 100 * spare_area / function_area
check(SHARE_PCT[0] <= share <= SHARE_PCT[1],
      f"spare area {spare_area:.1f} um2 is {share:.2f}% of the function's {function_area:.1f} um2 "
      f"(from {SHARE_PCT[0]:g}% to {SHARE_PCT[1]:g}%)")

# Reach
# The 25 um reach belongs to the grid as placed, so after a change it is
# judged with the used clusters counted as complete. What the next change can
# count on, the reach of the clusters still complete, is reported beside it
# and is not judged: any change that uses spares shortens it.
if spent:
    worst, worst_cell, beyond = reach(list(complete.values()) + list(spent.values()), cells)
    check(beyond == 0, f"every function cell within {args.reach:g} um of a cluster as placed: {beyond} beyond, "
          f"farthest {worst_cell.getName()} at {worst:.2f} um")
    worst, worst_cell, beyond = reach(complete.values(), cells)
    print(f"spare_check: after the change, {len(complete)} clusters complete, {beyond} function cells beyond "
          f"{args.reach:g} um of one, farthest {worst_cell.getName()} at {worst:.2f} um (reported, not judged)")
else:
    worst, worst_cell, beyond = reach(complete.values(), cells)
    check(beyond == 0, f"every function cell within {args.reach:g} um of a complete cluster's centre: {beyond} beyond, "
          f"farthest {worst_cell.getName()} at {worst:.2f} um")

used_cells = sum(1 for inst in cells if inst.getName().startswith("spare_") and inst.getName() in used)
print(f"spare_check: {len(clusters)} clusters, {sum(len(i) for i in clusters.values())} cells, "
      f"{len(cells)} function cells{f', {used_cells} of them used spares' if after_change else ''}")
print(f"spare_check: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
