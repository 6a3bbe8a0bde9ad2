#!/usr/bin/env python3
# ======================================================================
# top_bumps.py   Bump feed points of the top grid on M9
# ======================================================================
"""Find the M9 points of each bump's own net inside its pad.

Bumps sit at (50i, 50j) um from the die's lower-left corner, VDD where
i + j is even and VSS where it is odd, each on a 16 um pad.  Every point
lies on the centre line of an M9 strap of the bump's net, every 2 um
along the strap within the pad (clipped to the die).

  top_bumps.py DEF --toml signoff/trf_top.toml   rewrite the sources there
  top_bumps.py DEF --check signoff/trf_top.toml  fail if they differ
  top_bumps.py DEF --vsrc STEM --volts 0.63      STEM.VDD and STEM.VSS for the grid analysis
"""

import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 2.0
BEGIN = "# Bump feed points, written by scripts/top_bumps.py"
END = "# End of bump feed points"


def read_def(path):
    """Die box in um and the M9 stripes of VDD and VSS as (x, y0, y1)."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {"VDD": [], "VSS": []}
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                 block):
            x0, y0 = float(match.group(2)), float(match.group(3))
            x1 = x0 if match.group(4) == "*" else float(match.group(4))
            y1 = y0 if match.group(5) == "*" else float(match.group(5))
            if x0 != x1:
                sys.exit(f"{path}: M9 stripe of {net} at y {y0 / units} is not vertical")
            straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return die, straps


def bumps(die):
    """(i, j, x, y, net) of every bump on the die."""
    result = []
    columns = int(die[2] // PITCH_UM)
    rows = int(die[3] // PITCH_UM)
    for i in range(columns + 1):
        for j in range(rows + 1):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            result.append((i, j, i * PITCH_UM, j * PITCH_UM, net))
    return result


def feed_points(die, straps):
    points = {"VDD": [], "VSS": []}
    missing = []
    for i, j, x, y, net in bumps(die):
        left = max(die[0], x - PAD_UM / 2)
        right = min(die[2], x + PAD_UM / 2)
        bottom = max(die[1], y - PAD_UM / 2)
        top = min(die[3], y + PAD_UM / 2)
        found = 0
        for centre, low, high in straps[net]:
            if not left <= centre <= right:
                continue
            start, stop = max(bottom, low), min(top, high)
            count = int((stop - start) // STEP_UM)
            for step in range(count + 1):
                points[net].append((round(centre, 3), round(start + step * STEP_UM, 3)))
                found += 1
        if not found:
            missing.append(f"bump ({i}, {j}) of {net} at ({x:.0f}, {y:.0f}) um has no M9 strap of its net")
    return points, missing


def toml_block(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def replace_block(text, block):
    if BEGIN in text:
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END) + len(END):]
        return head + block + tail
    sys.exit(f"no line '{BEGIN}' to replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--toml")
    parser.add_argument("--check")
    parser.add_argument("--vsrc")
    parser.add_argument("--volts", type=float, default=0.63)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    points, missing = feed_points(die, straps)
    for line in missing:
        print(line)
    total = sum(len(p) for p in points.values())
    print(f"{len(bumps(die))} bumps, {total} feed points "
          f"({len(points['VDD'])} VDD, {len(points['VSS'])} VSS)")
    if missing:
        return 1

    block = toml_block(points)
    if args.toml:
        text = open(args.toml).read()
        open(args.toml, "w").write(replace_block(text, block))
    if args.check:
        text = open(args.check).read()
        if BEGIN not in text or replace_block(text, block) != text:
            print(f"{args.check}: the feed points differ from those of {args.def_file}")
            return 1
        print(f"{args.check}: feed points match")
    if args.vsrc:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            with open(f"{args.vsrc}.{net}", "w") as handle:
                for x, y in points[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, 1, {volts}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
