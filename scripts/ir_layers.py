#!/usr/bin/env python3
"""Voltage on each grid layer at the worst cell pin of a supply net.

Usage: scripts/ir_layers.py NET.raw VOLTS [X Y]

NET.raw is ngspice's operating point of the deck that write_pg_spice gives
(ir_map.tcl with BME_IR_SPICE set, as held in flow/scripts by commit b66cdef). Without X and Y the worst M1
node is taken.
"""

import re
import sys

import numpy

NODE = re.compile(r"v\((?:iterm)?node_(m\d)_(\d+)_(\d+)\)")


def read_raw(path):
    with open(path, "rb") as raw:
        data = raw.read()
    header, _, values = data.partition(b"Binary:\n")
    lines = header.decode().splitlines()
    count = int(next(line for line in lines if line.startswith("No. Variables:")).split(":")[1])
    start = lines.index("Variables:") + 1
    names = [line.split()[1] for line in lines[start:start + count]]
    voltages = numpy.frombuffer(values[:8 * count], dtype=numpy.float64)
    if len(names) != count or len(voltages) != count:
        sys.exit(f"ir_layers: {path} holds {len(voltages)} values for {count} names")
    return names, voltages


def main():
    raw_path, volts = sys.argv[1], float(sys.argv[2])
    names, voltages = read_raw(raw_path)
    layers, xs, ys, drops = [], [], [], []
    for name, voltage in zip(names, voltages):
        match = NODE.fullmatch(name)
        if match:
            layers.append(int(match.group(1)[1:]))
            xs.append(int(match.group(2)) / 1000)
            ys.append(int(match.group(3)) / 1000)
            drops.append(abs(volts - voltage))
    if not drops:
        sys.exit(f"ir_layers: no grid nodes in {raw_path}")
    layers, xs, ys, drops = map(numpy.array, (layers, xs, ys, drops))

    if len(sys.argv) > 4:
        x, y = float(sys.argv[3]), float(sys.argv[4])
    else:
        worst = numpy.argmax(numpy.where(layers == 1, drops, -1.0))
        x, y = xs[worst], ys[worst]

    # Nearest node of each layer
    print(f"worst drop {drops.max() * 1e3:.2f} mV ({100 * drops.max() / 0.7:.2f}%), "
          f"point ({x:.3f}, {y:.3f}) um")
    print("layer  node_x   node_y   drop_mV  step_mV")
    above = 0.0
    rows = []
    for layer in range(9, 0, -1):
        on_layer = numpy.flatnonzero(layers == layer)
        if on_layer.size == 0:
            continue
        distance = numpy.hypot(xs[on_layer] - x, ys[on_layer] - y)
        nearest = on_layer[numpy.argmin(distance)]
        rows.append((layer, xs[nearest], ys[nearest], drops[nearest] * 1e3))
    for layer, node_x, node_y, drop in rows:
        print(f"M{layer:<5d} {node_x:7.3f}  {node_y:7.3f}  {drop:7.2f}  {drop - above:7.2f}")
        above = drop


if __name__ == "__main__":
    main()
