#!/usr/bin/env python3
# ======================================================================
# band_capacity.py   South band track demand against fixed capacity
# ======================================================================
"""Count the south band's routing demand from the global route's guides
and hold it against a capacity fixed by the layout itself: the tracks of
each layer in a gcell, less those that a supply shape blocks and the
pin-access reserve of the design specification.  The router's own layer
adjustments play no part.  Exits 1 if any gcell edge of the band is over.

  band_capacity.py DEF GUIDES [--report FILE] [--png FILE] [--nets-over FILE]
"""

import argparse
import bisect
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

# Layer direction, minimum width and spacing in nm
LAYERS = {
    "M2": ("H", 18, 18), "M3": ("V", 18, 18), "M4": ("H", 24, 24),
    "M5": ("V", 24, 24), "M6": ("H", 32, 32), "M7": ("V", 32, 32),
}

# Share of each layer's free tracks kept for pin access in gcells where
# cells can be placed, as the design specification derives it
PIN_ACCESS = {"M2": 0.25, "M3": 0.25, "M4": 0.0, "M5": 0.0, "M6": 0.0, "M7": 0.0}

# A net with the clock tree's rule takes double spacing
NDR_TRACKS = 2


def fail(text):
    sys.exit(f"band_capacity: {text}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_vias(text):
    vias = {}
    for entry in section(text, "VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\w+) (\w+) (\w+)\s+\+ CUTSPACING (\d+) (\d+)"
                         r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
            rows, cols = int(rows), int(cols)
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes.append((bottom, -half_x - int(bx), -half_y - int(by), half_x + int(bx), half_y + int(by)))
            shapes.append((top, -half_x - int(tx), -half_y - int(ty), half_x + int(tx), half_y + int(ty)))
        elif not shapes:
            fail(f"via {name.group(1)} not understood")
        vias[name.group(1)] = shapes
    return vias


def read_supply(text, vias):
    """Rectangles of every supply wire and via, by layer."""
    shapes = defaultdict(list)
    body = section(text, "SPECIALNETS")
    pattern = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: \d+)? \)"
                         r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \))?(?: (\S+))?")
    count = 0
    for match in pattern.finditer(body):
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1, width = int(x1), int(y1), int(width)
        count += 1
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            shapes[layer].append((min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                  max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0)))
            if via and via in vias:
                fail(f"wire with a via at ({x1}, {y1}) not understood")
        elif via:
            if via not in vias:
                fail(f"unknown via {via}")
            for via_layer, a, b, c, d in vias[via]:
                shapes[via_layer].append((x1 + a, y1 + b, x1 + c, y1 + d))
        else:
            fail(f"supply segment at ({x1}, {y1}) not understood")
    if count == 0:
        fail("no supply shapes")
    return shapes


def read_tracks(text):
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;",
                                                       text, re.M):
        if layer not in LAYERS:
            continue
        direction = LAYERS[layer][0]
        if (direction == "H") == (axis == "Y"):
            tracks[layer].extend(int(start) + k * int(step) for k in range(int(count)))
    for layer in LAYERS:
        if not tracks[layer]:
            fail(f"no tracks on {layer}")
        tracks[layer] = sorted(set(tracks[layer]))
    return tracks


def read_def(path):
    text = open(path).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tiles = [int(y) for y in re.findall(r"- \S+ trf_tile \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text)]
    if not tiles:
        fail(f"{path}: no placed trf_tile")
    ndr_nets = set()
    for block in section(text, "NETS").split("\n    - ")[1:]:
        if "+ NONDEFAULTRULE" in block:
            ndr_nets.add(block.split()[0])
    vias = read_vias(text)
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x), int(y), int(x) + int(count) * int(step)))
    if not rows:
        fail(f"{path}: no rows")
    blockages = [tuple(int(v) for v in box) for box in
                 re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return die, min(tiles), read_tracks(text), read_supply(text, vias), ndr_nets, rows, blockages


def placeable_gcells(rows, blockages, gcell, row_height=270):
    """Gcells that hold a row site outside every placement blockage."""
    cells = set()
    for x1, y, x2 in rows:
        centre_y = y + row_height // 2
        for i in range(x1 // gcell, (x2 - 1) // gcell + 1):
            low, high = max(x1, i * gcell), min(x2, (i + 1) * gcell)
            if high <= low:
                continue
            centre_x = (low + high) // 2
            if not any(a <= centre_x < c and b <= centre_y < d for a, b, c, d in blockages):
                cells.add((i, centre_y // gcell))
    return cells


def read_guides(path):
    guides = defaultdict(list)
    net = None
    lines = 0
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            if net is None:
                fail(f"{path}: guide before a net name")
            guides[net].append(tuple(int(v) for v in fields[:4]) + (fields[4],))
            lines += 1
        elif fields and fields[0] not in "()":
            fail(f"{path}: line not understood: {line.strip()}")
    if lines == 0:
        fail(f"{path}: no guides")
    return guides


def write_png(path, ratio, columns, rows, scale=3):
    """Demand over capacity of each gcell, the worse of its two edges on
    the horizontal layers: blue empty, green half, red full, white over."""
    def colour(value):
        if value > 1.0:
            return (255, 255, 255)
        if value < 0.5:
            return (0, int(510 * value), int(255 * (1 - 2 * value)))
        return (int(510 * (value - 0.5)), int(255 * (1 - (value - 0.5))), 0)
    raw = b""
    for j in reversed(range(rows)):
        line = b"".join(bytes(colour(ratio.get((i, j), 0.0))) * scale for i in range(columns))
        raw += (b"\x00" + line) * scale
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--report")
    parser.add_argument("--png")
    parser.add_argument("--gcell", type=int, default=0, help="gcell size in nm (default: from the guides)")
    parser.add_argument("--nets-over", help="file to write the nets that cross an over edge, one a line")
    parser.add_argument("--base", help="guides of the layout that a change starts from; the change's nets are "
                                       "those whose guides differ, and only edges that they cross count as over")
    arguments = parser.parse_args()

    die, band_top, tracks, supply, ndr_nets, placement_rows, blockages = read_def(arguments.def_file)
    guides = read_guides(arguments.guide_file)
    gcell = arguments.gcell or min(min(b[2] - b[0], b[3] - b[1]) for boxes in guides.values() for b in boxes)
    columns = (die[2] - die[0]) // gcell
    rows = -(-band_top // gcell)
    placeable = placeable_gcells(placement_rows, blockages, gcell)

    # Capacity of each edge of the band, by layer
    capacity = {}
    for layer, (direction, width, spacing) in LAYERS.items():
        reach = width / 2 + spacing
        band_tracks = [t for t in tracks[layer] if t < (band_top if direction == "H" else columns * gcell)]
        blocked = defaultdict(set)
        for a, b, c, d in supply.get(layer, ()):
            low, high, start, end = (b, d, a, c) if direction == "H" else (a, c, b, d)
            cells = range(int(max(start, 0)) // gcell, (math.ceil(end) - 1) // gcell + 1)
            first = bisect.bisect_right(band_tracks, low - reach)
            last = bisect.bisect_left(band_tracks, high + reach)
            for track in band_tracks[first:last]:
                blocked[track].update(cells)
        by_cell = defaultdict(list)
        for track in band_tracks:
            by_cell[track // gcell].append(track)
        edges = (columns - 1, rows) if direction == "H" else (columns, rows - 1)
        for i in range(edges[0]):
            for j in range(edges[1]):
                along, across = (i, j) if direction == "H" else (j, i)
                free = sum(1 for track in by_cell.get(across, ())
                           if along not in blocked[track] and along + 1 not in blocked[track])
                pins = (i, j) in placeable or ((i + 1, j) if direction == "H" else (i, j + 1)) in placeable
                capacity[(layer, i, j)] = int(free * (1 - (PIN_ACCESS[layer] if pins else 0)))

    # Nets of a change: new, or routed on other guides than at its start
    changed = set()
    if arguments.base:
        base = read_guides(arguments.base)
        changed = {net for net, boxes in guides.items() if sorted(base.get(net, [])) != sorted(boxes)}

    # Demand from the guides, once a net an edge
    demand = defaultdict(int)
    change_nets = defaultdict(list)
    edge_nets = defaultdict(list)
    for net, boxes in guides.items():
        weight = NDR_TRACKS if net in ndr_nets else 1
        crossed = set()
        for x1, y1, x2, y2, layer in boxes:
            if layer not in LAYERS:
                continue
            direction = LAYERS[layer][0]
            for j in range(y1 // gcell, min((y2 - 1) // gcell + 1, rows)):
                for i in range(x1 // gcell, (x2 - 1) // gcell + 1):
                    if direction == "H" and x1 <= i * gcell and (i + 2) * gcell <= x2 and j < rows:
                        crossed.add((layer, i, j))
            if direction == "V":
                for i in range(x1 // gcell, (x2 - 1) // gcell + 1):
                    for j in range(y1 // gcell, (y2 - 1) // gcell):
                        if j + 1 < rows and y1 <= j * gcell and (j + 2) * gcell <= y2:
                            crossed.add((layer, i, j))
        for edge in crossed:
            demand[edge] += weight
            edge_nets[edge].append(net)
            if net in changed:
                change_nets[edge].append(net)

    over = []
    totals = defaultdict(lambda: [0, 0, 0])
    for edge, tracks_free in capacity.items():
        used = demand.get(edge, 0)
        totals[edge[0]][0] += tracks_free
        totals[edge[0]][1] += used
        if used > tracks_free:
            over.append((used - tracks_free, edge, used, tracks_free))
            totals[edge[0]][2] += 1

    lines = [f"south band rows 0 to {rows - 1} of {gcell} nm, {columns} columns",
             f"{'layer':6}{'capacity':>10}{'demand':>10}{'edges over':>12}"]
    for layer in LAYERS:
        free, used, count = totals[layer]
        lines.append(f"{layer:6}{free:>10}{used:>10}{count:>12}")
    lines.append("")
    lines.append("peak demand and least capacity of each row, horizontal layers")
    lines.append(f"{'y um':>7}" + "".join(f"{layer:>10}" for layer in LAYERS if LAYERS[layer][0] == "H"))
    for j in reversed(range(rows)):
        cells = []
        for layer in LAYERS:
            if LAYERS[layer][0] != "H":
                continue
            row = [(demand.get((layer, i, j), 0), capacity[(layer, i, j)]) for i in range(columns - 1)]
            cells.append(f"{max(u for u, _ in row):>4}/{min(f for _, f in row):<5}")
        lines.append(f"{j * gcell / 1000:>7.2f}" + "".join(f"{c:>10}" for c in cells))
    lines.append("")
    for excess, (layer, i, j), used, free in sorted(over, reverse=True)[:40]:
        share = change_nets.get((layer, i, j), [])
        note = f"  change {len(share)}: {' '.join(sorted(share))}" if share else ""
        lines.append(f"over {layer} edge x = {i * gcell / 1000 + gcell / 1000:.3f} um y = {j * gcell / 1000:.3f} um"
                     f"  demand {used} capacity {free}{note}")
    lines.append(f"edges_over {len(over)}")
    if arguments.base:
        by_change = [edge for _, edge, _, _ in over if change_nets.get(edge)]
        lines.append(f"changed_nets {len(changed)}")
        lines.append(f"edges_over_crossed_by_change {len(by_change)}")
    if arguments.png:
        ratio = {}
        for (layer, i, j), free in capacity.items():
            if LAYERS[layer][0] != "H":
                continue
            value = demand.get((layer, i, j), 0) / free if free else (2.0 if demand.get((layer, i, j)) else 0.0)
            for cell in ((i, j), (i + 1, j)):
                ratio[cell] = max(ratio.get(cell, 0.0), value)
        write_png(arguments.png, ratio, columns, rows)

    if arguments.nets_over:
        nets = sorted({net for _, edge, _, _ in over for net in edge_nets[edge]})
        open(arguments.nets_over, "w").write("".join(f"{net}\n" for net in nets))
        lines.append(f"nets_over {len(nets)}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        open(arguments.report, "w").write(text)
    if arguments.base:
        return 1 if by_change else 0
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
