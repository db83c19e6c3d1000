#!/usr/bin/env python3
"""Small PNG map of static drop from the voltage files of ir_map.tcl (flow/scripts, as held by commit b66cdef).

Usage: scripts/ir_image.py OUT.png LIMIT_PCT VDD.voltage.csv VSS.voltage.csv ...

Each file gives one panel, stacked top to bottom, of the worst cell-pin drop in
every 1 um square of the die. Colours run from white (no drop) through yellow
to red at LIMIT_PCT of 0.7 V, and black marks squares over it.
"""

import csv
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7
SCALE = 2
DIE = (250.56, 125.28)


def panel(path):
    columns, rows = int(DIE[0]) + 1, int(DIE[1]) + 1
    drops = numpy.zeros((rows, columns))
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if row["Terminal"].upper().startswith("VDD") else volts
            x, y = int(float(row["X location"])), int(float(row["Y location"]))
            drops[y, x] = max(drops[y, x], drop)
    if not drops.any():
        sys.exit(f"ir_image: no pin voltages in {path}")
    return drops[::-1]


def colours(drops, limit):
    share = numpy.clip(drops / limit, 0.0, 1.0)
    image = numpy.empty(drops.shape + (3,))
    # white to yellow, then yellow to red
    low = share < 0.5
    image[..., 0] = 1.0
    image[..., 1] = numpy.where(low, 1.0, 1.0 - (share - 0.5) * 2)
    image[..., 2] = numpy.where(low, 1.0 - share * 2, 0.0)
    image[drops > limit] = 0.0
    return (image * 255).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    out, limit = sys.argv[1], float(sys.argv[2]) / 100 * SUPPLY
    panels = []
    for path in sys.argv[3:]:
        image = colours(panel(path), limit)
        panels.append(image.repeat(SCALE, axis=0).repeat(SCALE, axis=1))
        panels.append(numpy.full((4, panels[-1].shape[1], 3), 128, dtype=numpy.uint8))
    write_png(out, numpy.concatenate(panels[:-1]))


if __name__ == "__main__":
    main()
