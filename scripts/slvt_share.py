#!/usr/bin/env python3
"""SLVT share of the standard cells in a bme database or flat netlist."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_")
MACROS = {"fakeram_256x128", "fakeram_256x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help=".odb database, or a flat Verilog netlist (.v or .v.gz)")
args = parser.parse_args()
path = Path(args.design)


def fail(message):
    print(f"slvt_share: {message}")
    print("slvt_share: FAIL")
    sys.exit(1)


if not path.is_file():
    fail(f"cannot read {path}")

# Masters of every instance
masters = Counter()
if path.suffix == ".odb":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        masters[master.getName()] += 1
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") and not PHYSICAL.match(master.getName()):
            fail(f"{master.getName()} is {master.getType()} but not a known fill, decap or tap cell")
else:
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if len(modules) != 1:
        fail(f"{path} defines {len(modules)} modules; a flat netlist is needed")
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if not re.fullmatch(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(.*", statement, flags=re.S):
            fail(f"cannot read the statement '{' '.join(words)[:100]}'")
        masters[words[0]] += 1

# Cells by threshold voltage
by_vt = Counter()
excluded = Counter()
for name, count in masters.items():
    if name in MACROS:
        excluded["macros"] += count
    elif PHYSICAL.match(name):
        excluded["decap" if name.startswith("DECAP") else "tap" if name.startswith("TAP") else "fill"] += count
    elif match := VT.search(name):
        by_vt[match[1]] += count
    else:
        fail(f"{name} is neither an ASAP7 standard cell nor a known macro")

cells = sum(by_vt.values())
if cells == 0:
    fail(f"no standard cells in {path}")
share = 100 * by_vt["SL"] / cells
print(f"slvt_share: {path}")
print(f"slvt_share: {cells} standard cells: {by_vt['SL']} SLVT, {by_vt['L']} LVT, {by_vt['R']} RVT")
print(f"slvt_share: left out: {excluded['fill']} fill, {excluded['decap']} decap and {excluded['tap']} tap cells, {excluded['macros']} macros")
print(f"slvt_share: SLVT share {share:.2f}% (at most {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    fail(f"SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
print("slvt_share: PASS")
