#!/usr/bin/env python3
# ====================================================================
# ir_map.py   Static drop map of a supply net as PNG
# ====================================================================
"""Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [--ground] [--bin UM]

Reads the per-pin voltages that the sign-off drop analysis writes
(Instance, Terminal, Layer, X location, Y location, Voltage), takes the
worst drop in each bin of the die, and draws it from blue (no drop) to
red (the worst bin).  Prints the worst drop in mV and in percent."""

import csv
import struct
import sys
import zlib


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (0, 0, 255)), (0.33, (0, 200, 0)), (0.66, (255, 220, 0)), (1.0, (230, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    ground = "--ground" in sys.argv
    bin_um = float(sys.argv[sys.argv.index("--bin") + 1]) if "--bin" in sys.argv else 1.0

    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"no voltages in {path}")

    width = int(max(x for x, _, _ in points) / bin_um) + 1
    height = int(max(y for _, y, _ in points) / bin_um) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, line = int(x / bin_um), int(y / bin_um)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    worst = max(drop for _, _, drop in points)

    rows = []
    for line in reversed(grid):
        row = []
        for drop in line:
            row.extend((40, 40, 40) if drop is None else colour(drop / worst if worst > 0 else 0.0))
        rows.append(row)
    png(out, width, height, rows)
    print(f"worst drop {1000 * worst:.2f} mV, {100 * worst / supply:.3f}% of {supply} V, map {out} ({width} x {height})")


if __name__ == "__main__":
    main()
