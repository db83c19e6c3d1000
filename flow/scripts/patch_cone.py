#!/usr/bin/env python3
"""Cone of a metal-only patch: the logic of a new netlist that the base database lacks."""

# Both netlists are read through Yosys into JSON and simulated together on
# random words. Registers, macro outputs and input ports get the same random
# value in both wherever their names match, so a net of the new netlist whose
# word equals a base net's word (or its complement) is taken to carry the same
# function and is reused as it stands. Sign-off's equiv check proves the
# patched netlist as a whole, so a false match fails there, never silently.

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("new", help="netlist synthesised from the new RTL")
parser.add_argument("base", help="netlist of the base database")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="base inputs held at a value, PORT=0|1")
parser.add_argument("--ignore-ports", nargs="*", default=["scan_out*"], help="output ports that the flow inserts, as patterns")
parser.add_argument("--cells", required=True, help="Yosys techmap of its gates onto the spare masters")
parser.add_argument("--out", required=True, help="folder for cone.v and the tables")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"patch_cone: {message}")
    print("patch_cone: FAIL")
    sys.exit(1)


# Liberty
def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in liberty_text(path).splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = {"name": match.group(1), "outputs": {}, "inputs": [], "sequential": False}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell["name"], cell)
                cell = None
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


def verilog_expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], text)


library = read_liberty(args.liberty)
for cell in library.values():
    cell["python"] = {pin: compile(python_expression(function), pin, "eval")
                      for pin, function in cell["outputs"].items() if function and not cell["sequential"]}


# Netlists through Yosys
def netlist_json(path, tag):
    target = out / f"{tag}.json"
    script = out / f"{tag}.ys"
    lines = [f"read_liberty -lib {lib}" for lib in args.liberty]
    lines += [f"read_verilog -defer {path}", "hierarchy -top bme", f"write_json {target}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
    module = json.loads(target.read_text())["modules"]["bme"]
    return module


def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    word = int.from_bytes(seed, "little")
    while word.bit_length() < WIDTH:
        seed = hashlib.sha256(seed).digest()
        word = (word << 256) | int.from_bytes(seed, "little")
    return word & MASK


class Netlist:
    def __init__(self, module, holds):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.value = {}
        self.held = holds
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                offset = net.get("offset", 0)
                position = (offset + len(bits) - 1 - index) if net.get("upto") else offset + index
                label = name if len(bits) == 1 else f"{name}[{position}]"
                old = self.names.get(bit)
                if old is None or (net.get("hide_name", 0) == 0 and old[1]):
                    self.names[bit] = (label, net.get("hide_name", 0))
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if label in holds:
                    self.value[bit] = MASK if holds[label] else 0
                else:
                    self.value[bit] = random_word("port:" + label)
                self.driver[bit] = ("port", label, None)
        for name, cell in self.cells.items():
            info = library.get(cell["type"])
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    self.driver[bit] = ("cell", name, pin, index)
                    if info is None or info["sequential"] or pin not in info.get("python", {}):
                        label = pin if len(bits) == 1 else f"{pin}[{index}]"
                        self.value[bit] = random_word(f"source:{name}:{label}")

    def name(self, bit):
        return self.names.get(bit, (f"bit{bit}", 1))[0]

    def evaluate(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.value:
            return self.value[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.value[top] = 0
                stack.pop()
                continue
            _, name, pin, _ = source
            cell = self.cells[name]
            waiting = [input_bit for input_pin in library[cell["type"]]["inputs"]
                       for input_bit in cell["connections"].get(input_pin, [])
                       if not isinstance(input_bit, str) and input_bit not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {input_pin: self.evaluate(cell["connections"][input_pin][0]) if input_pin in cell["connections"] else 0
                    for input_pin in library[cell["type"]]["inputs"]}
            self.value[top] = eval(library[cell["type"]]["python"][pin], {}, {"pins": pins}) & MASK
            stack.pop()
        return self.value[bit]

    def evaluate_all(self):
        for bit in list(self.driver):
            self.evaluate(bit)


holds = {}
for item in args.hold:
    port, value = item.split("=")
    holds[port] = int(value)

new = Netlist(netlist_json(args.new, "new"), holds)
base = Netlist(netlist_json(args.base, "base"), holds)
new.evaluate_all()
base.evaluate_all()


# Base words, with the nets that carry them
def base_candidates():
    table = defaultdict(list)
    for bit, source in base.driver.items():
        word = base.value.get(bit)
        if word in (None, 0, MASK):
            continue
        kind = source[0]
        if kind == "cell":
            master = base.cells[source[1]]["type"]
            if master.startswith("TIE") or source[1].startswith("spare_"):
                continue
        table[word].append(bit)
    return table


candidates = base_candidates()


def is_register(netlist, name):
    info = library.get(netlist.cells[name]["type"])
    return info is not None and info["sequential"] and not netlist.cells[name]["type"].startswith("ICG")


# Registers that are new or whose next state changed
new_registers = []
changed_registers = []
for name, cell in new.cells.items():
    if not is_register(new, name):
        continue
    if name not in base.cells:
        new_registers.append(name)
        continue
    new_d = new.evaluate(cell["connections"]["D"][0])
    base_d = base.evaluate(base.cells[name]["connections"]["D"][0])
    if new_d != base_d:
        changed_registers.append(name)
patch_registers = sorted(new_registers + changed_registers)
if not patch_registers:
    fail("the new netlist has no new or changed register")

# Output ports whose word changed
changed_ports = []
for name, port in new.module["ports"].items():
    if port["direction"] != "output":
        continue
    for index, bit in enumerate(port["bits"]):
        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        if any(fnmatch.fnmatchcase(label, pattern) for pattern in args.ignore_ports):
            continue
        base_bit = base.module["ports"][name]["bits"][index]
        if new.evaluate(bit) != base.evaluate(base_bit):
            changed_ports.append((label, bit))


# Clock of each patch register: the port or the clock gate ahead of it
def clock_source(bit):
    seen = 0
    while seen < 50:
        source = new.driver.get(bit)
        if source is None:
            fail(f"clock net {new.name(bit)} has no driver")
        if source[0] == "port":
            return "port", source[1]
        cell = new.cells[source[1]]
        if cell["type"].startswith("ICG"):
            if source[1] not in base.cells:
                fail(f"clock gate {source[1]} is not in the base database")
            return "gate", source[1]
        inputs = library[cell["type"]]["inputs"]
        if len(inputs) != 1:
            fail(f"clock of a patch register passes {cell['type']} {source[1]}")
        bit = cell["connections"][inputs[0]][0]
        seen += 1
    fail("clock trace does not end")


# Cone, from each patch output back to nets that the base carries
boundary = {}
cone_cells = []
visited = set()
outputs = []
for name in patch_registers:
    outputs.append(("register", name, new.cells[name]["connections"]["D"][0]))
for label, bit in changed_ports:
    outputs.append(("port", label, bit))

register_outputs = {}
for name in patch_registers:
    for pin, bits in new.cells[name]["connections"].items():
        if new.cells[name]["port_directions"].get(pin) == "output":
            register_outputs[bits[0]] = (name, pin)

stack = [bit for _, _, bit in outputs]
while stack:
    bit = stack.pop()
    if isinstance(bit, str) or bit in visited:
        continue
    visited.add(bit)
    if bit in register_outputs:
        continue
    word = new.evaluate(bit)
    source = new.driver.get(bit)
    exact = candidates.get(word, [])
    inverse = candidates.get(~word & MASK, [])
    logic = source is not None and source[0] == "cell" and \
        source[2] in library.get(new.cells[source[1]]["type"], {}).get("python", {})
    if exact or inverse or not logic:
        if not exact and not inverse:
            fail(f"net {new.name(bit)} of the cone has no equal in the base database")
        nets = exact if exact else inverse
        boundary[bit] = {"inverted": not exact, "nets": sorted(base.name(item) for item in nets)}
        continue
    cell = new.cells[source[1]]
    cone_cells.append(source[1])
    for pin in library[cell["type"]]["inputs"]:
        stack.extend(cell["connections"].get(pin, []))


# cone.v: the cone as expressions, for mapping on the spare cells
def wire(bit):
    if isinstance(bit, str):
        return "1'b1" if bit == "1" else "1'b0"
    if bit in boundary:
        return f"b{bit}"
    if bit in register_outputs:
        return f"q{bit}"
    return f"n{bit}"


ports = [f"input {'c' if boundary[bit]['inverted'] else 'b'}{bit}" for bit in sorted(boundary)]
ports += [f"input q{bit}" for bit in sorted(register_outputs)]
ports += [f"output d{index}" for index in range(len(outputs))]
lines = ["// Written by flow/scripts/patch_cone.py", "module bme_patch_cone ("]
lines.append(",\n".join(f"  {port}" for port in ports))
lines.append(");")
for bit in sorted({b for name in cone_cells for pin, bits in new.cells[name]["connections"].items()
                   if new.cells[name]["port_directions"].get(pin) == "output" for b in bits if not isinstance(b, str)}):
    lines.append(f"  wire n{bit};")
for bit in sorted(boundary):
    if boundary[bit]["inverted"]:
        lines.append(f"  wire b{bit} = ~c{bit};")
for name in sorted(cone_cells):
    cell = new.cells[name]
    info = library[cell["type"]]
    names = {pin: wire(cell["connections"][pin][0]) for pin in info["inputs"] if pin in cell["connections"]}
    for pin, function in info["outputs"].items():
        if pin in cell["connections"]:
            lines.append(f"  assign {wire(cell['connections'][pin][0])} = {verilog_expression(function, names)};")
for index, (_, _, bit) in enumerate(outputs):
    lines.append(f"  assign d{index} = {wire(bit)};")
lines.append("endmodule")
(out / "cone.v").write_text("\n".join(lines) + "\n")

# Mapping on the spare masters: inverters, NAND2, NOR2, AOI21, OAI21 and XNOR2
script = out / "map.ys"
script.write_text("\n".join([
    f"read_verilog {out / 'cone.v'}",
    "synth -flatten -top bme_patch_cone",
    "abc -g NAND,NOR,AOI3,OAI3,XNOR",
    "opt_clean -purge",
    f"techmap -map {args.cells}",
    "opt_clean -purge",
    "tee -o " + str(out / "mapped_stat.txt") + " stat",
    f"write_json {out / 'mapped.json'}",
    f"write_verilog -noattr {out / 'mapped.v'}",
]) + "\n")
result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
if result.returncode:
    fail(f"yosys could not map the cone: {result.stderr.strip()[-400:]}")
mapped = json.loads((out / "mapped.json").read_text())["modules"]["bme_patch_cone"]
unmapped = sorted({cell["type"] for cell in mapped["cells"].values() if not cell["type"].endswith("_ASAP7_75t_L")})
if unmapped:
    fail(f"the mapped cone holds cells that no spare provides: {' '.join(unmapped)}")

# Tables for the assignment step
with open(out / "boundary.tsv", "w") as handle:
    handle.write("input\tinverted\tbase_nets\n")
    for bit in sorted(boundary):
        entry = boundary[bit]
        handle.write(f"{'c' if entry['inverted'] else 'b'}{bit}\t{'yes' if entry['inverted'] else 'no'}\t{' '.join(entry['nets'][:8])}\n")
with open(out / "outputs.tsv", "w") as handle:
    handle.write("output\tkind\tname\tclock_kind\tclock\tqn_input\n")
    for index, (kind, name, bit) in enumerate(outputs):
        if kind == "register":
            clock_kind, clock = clock_source(new.cells[name]["connections"]["CLK"][0])
            qn = [f"q{b}" for b, (register, _) in register_outputs.items() if register == name]
            handle.write(f"d{index}\t{kind}\t{name}\t{clock_kind}\t{clock}\t{qn[0] if qn else '-'}\n")
        else:
            handle.write(f"d{index}\t{kind}\t{name}\t-\t-\t-\n")

print(f"patch_cone: {len(new_registers)} new registers: {' '.join(sorted(new_registers))}")
print(f"patch_cone: {len(changed_registers)} registers with a changed next state: {' '.join(sorted(changed_registers)) or '-'}")
print(f"patch_cone: {len(changed_ports)} output ports changed: {' '.join(label for label, _ in changed_ports) or '-'}")
print(f"patch_cone: {len(cone_cells)} cells of the new netlist in the cone, {len(boundary)} base nets reused "
      f"({sum(entry['inverted'] for entry in boundary.values())} inverted)")
for bit in sorted(boundary):
    entry = boundary[bit]
    print(f"patch_cone: reuse {new.name(bit)} as {'inverse of ' if entry['inverted'] else ''}{entry['nets'][0]}"
          f"{' (and %d more)' % (len(entry['nets']) - 1) if len(entry['nets']) > 1 else ''}")
counts = defaultdict(int)
for cell in mapped["cells"].values():
    counts[cell["type"]] += 1
print(f"patch_cone: mapped on spares: {', '.join(f'{count} {master}' for master, count in sorted(counts.items())) or 'no gates'}")
print("patch_cone: PASS")
