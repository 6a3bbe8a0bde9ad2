#!/usr/bin/env python3
# ====================================================================
# spare_picture.py   Placement picture with the spare cells marked
# ====================================================================

import argparse
import re
import struct
import zlib

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

BACKGROUND = (16, 16, 16)
CELL = (96, 96, 96)
MACRO = (40, 70, 110)
SPARE = (230, 40, 40)
USED = (60, 220, 80)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--used", default="", help="report of a change, whose spares are marked apart")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = set()
    if args.used:
        with open(args.used) as stream:
            used = set(re.findall(r"\b(spare_\S+)", stream.read()))

    units, die, cells = None, None, []
    with open(args.def_file) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif DIE.match(line):
                die = [int(value) for value in DIE.match(line).groups()]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells.append(match.groups())
    if units is None or die is None or not cells:
        raise SystemExit(f"spare_picture: nothing placed read from {args.def_file}")

    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def paint(x, y, size, color, outline=False):
        left = int((x - die[0]) / units * args.scale)
        bottom = int((y - die[1]) / units * args.scale)
        right = max(left + 1, int((x - die[0]) / units * args.scale + size[0] * args.scale))
        top = max(bottom + 1, int((y - die[1]) / units * args.scale + size[1] * args.scale))
        rows = slice(height - top, height - bottom)
        if outline:
            image[height - top:height - bottom, left:left + 2] = color
            image[height - top:height - bottom, right - 2:right] = color
            image[height - top:height - top + 2, left:right] = color
            image[height - bottom - 2:height - bottom, left:right] = color
        else:
            image[rows, left:right] = color

    marks = []
    for name, master, x, y, _ in cells:
        if master not in sizes or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        size = sizes[master]
        if max(size) > 20:
            paint(int(x), int(y), size, MACRO, outline=True)
        elif name.startswith("spare_"):
            marks.append((int(x), int(y), size, USED if name in used else SPARE))
        else:
            paint(int(x), int(y), size, CELL)

    # Marks drawn larger than the cells, so that they show at this scale
    for x, y, size, color in marks:
        grown = (max(size[0], 3 / args.scale), max(size[1], 3 / args.scale))
        paint(x, y, grown, color)
    write_png(args.image, image)
    print(f"spare_picture: wrote {args.image}, {width} x {height}, {len(marks)} spares, {len(used)} used")


if __name__ == "__main__":
    main()
