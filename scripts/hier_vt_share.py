#!/usr/bin/env python3
# ====================================================================
# hier_vt_share.py   Threshold-voltage share of cells in each level
# ====================================================================
"""Threshold-voltage share of cells in each level."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """Instances of the netlist's last module as (name, master, {pin: net})."""
    text = Path(path).read_text()
    modules = re.split(r"^\s*module\s", text, flags=re.M)
    body = modules[-1]
    instances = []
    for master, name, connections in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances.append((name.lstrip("\\"), master, pins))
    return instances


def clock_cells(instances, root="clk"):
    """Repeaters and clock gates in the clock network, traced from the root net."""
    loads = defaultdict(list)
    for name, master, pins in instances:
        for pin, net in pins.items():
            loads[net].append((name, master, pin, pins))
    found = set()
    frontier = [root]
    seen = {root}
    while frontier:
        net = frontier.pop()
        for name, master, pin, pins in loads[net]:
            if REPEATER.match(master) and pin == "A":
                out = pins.get("Y")
            elif CLOCK_GATE.match(master) and pin == "CLK":
                out = pins.get("GCLK")
            else:
                continue
            found.add(name)
            if out and out not in seen:
                seen.add(out)
                frontier.append(out)
    return found


def count(instances, blocks):
    """Counts by flavour of all cells, flops and clock cells, and the rest."""
    clock = clock_cells(instances)
    counts = {"cells": Counter(), "flops": Counter(), "clock": Counter()}
    excluded = Counter()
    unknown = Counter()
    for name, master, pins in instances:
        if PHYSICAL.match(master) or master in blocks:
            excluded[master] += 1
            continue
        match = CELL.search(master)
        if not match:
            unknown[master] += 1
            continue
        flavour = FLAVOURS[match.group(1)]
        counts["cells"][flavour] += 1
        if FLOP.match(master):
            counts["flops"][flavour] += 1
        if name in clock or CLOCK_GATE.match(master):
            counts["clock"][flavour] += 1
    return counts, excluded, unknown


def share(counter, flavour):
    total = sum(counter.values())
    return 100.0 * counter[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=NETLIST", help="final netlist of a level")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--copies", type=int, default=0, help="copies of the first level in the last, for the block total")
    parser.add_argument("--block", action="append", default=["trf_tile"], help="hardened block, counted in its own level")
    options = parser.parse_args()

    failures = []
    results = []
    print(f"Threshold-voltage share of cells, SLVT limit {options.max_slvt_pct:g} %\n")
    print(f"{'Level':<10} {'Cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}   Netlist")
    for level in options.levels:
        name, _, path = level.partition("=")
        if not Path(path).is_file():
            print(f"{name:<10} missing netlist {path}")
            failures.append(f"{name}: no netlist")
            continue
        counts, excluded, unknown = count(read_netlist(path), set(options.block))
        results.append((name, counts))
        cells = counts["cells"]
        print(f"{name:<10} {sum(cells.values()):>7} {cells['SLVT']:>7} {cells['LVT']:>7} {cells['RVT']:>7} "
              f"{share(cells, 'SLVT'):>7.1f}   {path}")
        if excluded:
            print(f"{'':<10} left out: {', '.join(f'{n} {m}' for m, n in sorted(excluded.items()))}")
        if unknown:
            failures.append(f"{name}: cells of no known flavour ({', '.join(sorted(unknown))})")
        if not sum(cells.values()):
            failures.append(f"{name}: no standard cells found")
        elif share(cells, "SLVT") > options.max_slvt_pct:
            failures.append(f"{name}: SLVT {share(cells, 'SLVT'):.1f} % of cells")
        for group, label in (("flops", "flops"), ("clock", "clock cells")):
            other = sum(n for flavour, n in counts[group].items() if flavour != "RVT")
            print(f"{'':<10} {label}: {sum(counts[group].values())}, of which not RVT {other}")
            if other:
                failures.append(f"{name}: {other} {label} not RVT")

    # Block of several copies of the first level and one of the last
    if options.copies and len(results) >= 2:
        block = Counter()
        for flavour in FLAVOURS.values():
            block[flavour] = options.copies * results[0][1]["cells"][flavour] + results[-1][1]["cells"][flavour]
        print(f"{'block':<10} {sum(block.values()):>7} {block['SLVT']:>7} {block['LVT']:>7} {block['RVT']:>7} "
              f"{share(block, 'SLVT'):>7.1f}   {options.copies} x {results[0][0]} + {results[-1][0]}")
        if share(block, "SLVT") > options.max_slvt_pct:
            failures.append(f"block: SLVT {share(block, 'SLVT'):.1f} % of cells")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("PASS  SLVT share within the limit, flops and clock cells RVT")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
