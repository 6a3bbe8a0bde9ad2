#!/usr/bin/env python3
# ======================================================================
# top_congestion_map.py   Picture of the top's global-route demand
# ======================================================================
"""Draw the horizontal routing demand of each gcell, from the router's
guides, over the capacity of M2, M4 and M6 after the stock 25% derate.
Gcells that the router reported over capacity are drawn in white, the
tiles in grey.  Supply straps are not subtracted, so the shades are a
picture only; the router's report gives the figures.

  top_congestion_map.py DEF TILE_LEF GUIDES CONGESTION_REPORT OUT.png [--south-band]

With --south-band only the rows below the tiles are drawn.
"""

import re
import struct
import sys
import zlib

HORIZONTAL = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
ADJUSTMENT = 0.25
PIXELS = 3


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tiles = []
    for match in re.finditer(r"- \S+ trf_tile \+ \w+ \( (\d+) (\d+) \)", text):
        tiles.append((int(match.group(1)), int(match.group(2))))
    return units, die, tiles


def read_guides(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in HORIZONTAL:
            boxes.append(tuple(int(v) for v in fields[:4]) + (fields[4],))
    return boxes


def read_overflow(path):
    cells = []
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(path).read()):
        cells.append(tuple(float(v) for v in match.groups()))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    open(path, "wb").write(png)


def shade(ratio):
    """Blue at no demand, through green and yellow, to red at capacity."""
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (1 - (ratio - 0.5))), 0)


def main(def_path, lef_path, guide_path, report_path, out_path, south_band=False):
    units, die, tiles = read_def(def_path)
    boxes = read_guides(guide_path)
    if not boxes:
        sys.exit(f"{guide_path}: no guides on M2, M4 or M6")

    # Gcell size from the smallest guide
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = [[0.0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, layer in boxes:
        first, last = x1 // gcell, (x2 - 1) // gcell
        row = min(y1 // gcell, rows - 1)
        for column in range(first, min(last, columns - 1) + 1):
            demand[row][column] += 1.0

    height_um = gcell / units
    capacity = sum(int(height_um / pitch) for pitch in HORIZONTAL.values()) * (1 - ADJUSTMENT)

    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read())
    tile_width, tile_height = float(size.group(1)) * units, float(size.group(2)) * units
    tile_cells = set()
    for x, y in tiles:
        for row in range(rows):
            for column in range(columns):
                middle_x, middle_y = (column + 0.5) * gcell, (row + 0.5) * gcell
                if x <= middle_x <= x + tile_width and y <= middle_y <= y + tile_height:
                    tile_cells.add((row, column))

    overflow = set()
    for x1, y1, x2, y2 in read_overflow(report_path):
        overflow.add((int(((y1 + y2) / 2) * units // gcell), int(((x1 + x2) / 2) * units // gcell)))

    if south_band:
        rows = min(y for x, y in tiles) // gcell
    width, height = columns * PIXELS, rows * PIXELS
    pixels = [[0] * (3 * width) for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if (row, column) in overflow:
                colour = (255, 255, 255)
            elif (row, column) in tile_cells:
                colour = (90, 90, 90)
            else:
                colour = shade(demand[row][column] / capacity)
            for dy in range(PIXELS):
                line = pixels[height - 1 - (row * PIXELS + dy)]
                for dx in range(PIXELS):
                    at = 3 * (column * PIXELS + dx)
                    line[at:at + 3] = colour
    write_png(out_path, width, height, pixels)
    print(f"{columns} x {rows} gcells of {height_um:.2f} um, {len(overflow)} over capacity, "
          f"horizontal capacity {capacity:.1f} tracks a gcell")
    return 0


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--south-band"]
    sys.exit(main(*arguments[:5], south_band="--south-band" in sys.argv[1:]))
