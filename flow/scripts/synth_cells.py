#!/usr/bin/env python3
"""Cell count, area and SLVT share of the synthesized netlist, from Yosys's stat report."""

import re
import sys
from pathlib import Path

report, out = Path(sys.argv[1]), Path(sys.argv[2])
text = report.read_text()

total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
area = re.search(r"Chip area for (?:top )?module '\\bme': ([\d.]+)", text)
if not total or not area:
    sys.exit(f"{report}: no cell count or chip area found")

counts = {}
for number, _, cell in re.findall(r"^\s*(\d+)\s+(\S+)\s+(\S+)$", text, re.M):
    counts[cell] = int(number)
macros = sum(number for cell, number in counts.items() if cell.startswith("fakeram"))
slvt = sum(number for cell, number in counts.items() if cell.endswith("_ASAP7_75t_SL"))
logic = int(total[1]) - macros

lines = [
    f"synth_cells {int(total[1])}",
    f"logic_cells {logic}",
    f"macros {macros}",
    f"chip_area_um2 {float(area[1]):.1f}",
    f"slvt_cells {slvt}",
    f"slvt_pct {100 * slvt / logic:.1f}",
]
out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
