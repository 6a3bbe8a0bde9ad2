#!/usr/bin/env python3
# ====================================================================
# ir_map.py   Static drop map of a supply net as PNG
# ====================================================================
"""Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [--ground] [--bin UM]
                 [--scale K] [--full-scale PCT]

Reads the per-pin voltages that the sign-off drop analysis writes
(Instance, Terminal, Layer, X location, Y location, Voltage), takes the
worst drop in each bin of the die, and draws it from blue (no drop) to
red (the full scale).  --scale draws the drop at K times the analysed
load.  The full scale is the worst bin unless --full-scale gives it in
percent of the supply, and bins above it are drawn red.  Prints the
worst drop in mV and in percent, and the full scale."""

import argparse
import csv
import math
import struct
import sys
import zlib

COLUMNS = ("X location", "Y location", "Voltage")


class VoltageError(Exception):
    pass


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
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (0, 0, 255)), (0.33, (0, 200, 0)), (0.66, (255, 220, 0)), (1.0, (230, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def read_drops(path, supply, ground, scale):
    """(x, y, drop in V) of every pin, at the scaled load.

    Static drop in a resistive grid with ideal supplies is linear in the
    load currents, so each node's drop at K times the load is K times its
    analysed drop."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise VoltageError(f"cannot open {path}: {error.strerror}")
    points = []
    with handle:
        reader = csv.DictReader(handle)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise VoltageError(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            try:
                x, y, volts = (float(row[name]) for name in COLUMNS)
            except (TypeError, ValueError):
                raise VoltageError(f"{path} line {reader.line_num}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise VoltageError(f"{path} line {reader.line_num}: value not finite")
            drop = volts if ground else supply - volts
            points.append((x, y, scale * drop))
    if not points:
        raise VoltageError(f"no voltages in {path}")
    with open(path, "rb") as handle:
        handle.seek(-1, 2)
        if handle.read(1) != b"\n":
            raise VoltageError(f"{path} ends inside a line, so it may be cut short")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("out")
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--full-scale", type=float)
    options = parser.parse_args()

    try:
        points = read_drops(options.voltages, options.supply, options.ground, options.scale)
    except VoltageError as error:
        print(f"FAIL  {error}")
        return 1

    width = int(max(x for x, _, _ in points) / options.bin) + 1
    height = int(max(y for _, y, _ in points) / options.bin) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, line = int(x / options.bin), int(y / options.bin)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    worst = max(drop for _, _, drop in points)
    full = worst if options.full_scale is None else options.full_scale / 100 * options.supply
    if full <= 0:
        print(f"FAIL  full scale of {1000 * full:.2f} mV")
        return 1

    rows = []
    for line in reversed(grid):
        row = []
        for drop in line:
            row.extend((40, 40, 40) if drop is None else colour(drop / full))
        rows.append(row)
    png(options.out, width, height, rows)
    over = sum(1 for line in grid for drop in line if drop is not None and drop > full)
    print(f"worst drop at {options.scale:g} x load {1000 * worst:.2f} mV, {100 * worst / options.supply:.3f}% "
          f"of {options.supply} V; red at {1000 * full:.2f} mV ({100 * full / options.supply:.3f}%), "
          f"{over} bins above; map {options.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
