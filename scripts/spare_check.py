#!/usr/bin/env python3
# ====================================================================
# spare_check.py   Spare cells by kind and their reach
# ====================================================================

import argparse
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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


def read_plan(path):
    plan = {"clusters": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "max_distance_um":
                plan["max_distance_um"] = float(words[1])
            elif words[0] == "kit":
                pairs = words[1:]
                plan["kit"] = {pairs[i]: int(pairs[i + 1]) for i in range(0, len(pairs), 2)}
            elif words[0] == "cluster":
                plan["clusters"].append(words[1])
            else:
                sys.exit(f"spare_check: unread plan line: {line.strip()}")
    for key in ("max_distance_um", "kit"):
        if key not in plan:
            sys.exit(f"spare_check: plan {path} has no {key}")
    if not plan["clusters"]:
        sys.exit(f"spare_check: plan {path} lists no cluster")
    return plan


def read_components(path, sizes):
    cells = []
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, _ = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                cells.append((name, master, float(x) / units + width / 2, float(y) / units + height / 2))
    if units is None or not cells:
        sys.exit(f"spare_check: no placed standard cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    plan = read_plan(args.plan)
    cells = read_components(args.def_file, sizes)
    prefix = tuple(name + "_" for name in plan["clusters"])

    spares = {}
    logic = []
    for name, master, x, y in cells:
        if name.startswith(prefix):
            spares.setdefault(master, []).append((x, y))
        elif not PHYSICAL.match(master):
            logic.append((x, y))
    logic = numpy.array(logic)

    failed = False
    clusters = len(plan["clusters"])
    print(f"{args.label}  {clusters} clusters, {len(logic)} standard cells, design distance {plan['max_distance_um']:.1f} um")
    print(f"{'kind':28s} {'expected':>8s} {'placed':>8s} {'max um':>8s} {'mean um':>8s}")
    for master, count in plan["kit"].items():
        expected = count * clusters
        places = numpy.array(spares.get(master, []))
        if len(places):
            distance = numpy.abs(logic[:, None, 0] - places[None, :, 0]) + numpy.abs(logic[:, None, 1] - places[None, :, 1])
            nearest = distance.min(axis=1)
            worst, mean = nearest.max(), nearest.mean()
        else:
            worst, mean = float("inf"), float("inf")
        verdict = "ok"
        if len(places) != expected:
            verdict = "FAIL count"
        elif worst > plan["max_distance_um"]:
            verdict = "FAIL reach"
        failed |= verdict != "ok"
        print(f"{master:28s} {expected:8d} {len(places):8d} {worst:8.1f} {mean:8.1f}  {verdict}")
    print(("FAIL" if failed else "PASS") + f"  spare cells of {args.label}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
