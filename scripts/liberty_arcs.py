#!/usr/bin/env python3
# ====================================================================
# liberty_arcs.py   Timing arcs of two Liberty views compared
# ====================================================================
"""Compare the pins and timing arcs of two Liberty views of one block.

    liberty_arcs.py BEFORE.lib AFTER.lib [--label-before A --label-after B]

An arc is a pin, its related pin and its timing type.  The script prints
the pins and arcs that only one view has and, for the setup and hold
arcs and the clock-to-output arcs common to both, the largest value of
each view's table at the first index (the table's corner), grouped by
the pin's name without its bit index.  It fails when a view cannot be
read or holds no pin.
"""

import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"\[\d+\]$")


def arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    found = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
            found.setdefault(pin, {})
        elif pin and stripped.startswith("timing()") or pin and stripped.startswith("timing ()"):
            arc = {"related": "", "type": "combinational", "values": []}
        elif arc is not None:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
            if match:
                arc["values"].append(float(match.group(1).split(",")[0]))
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= (pin_depth or 0) + 1 and stripped == "}":
            key = (arc["related"], arc["type"])
            found[pin][key] = max(arc["values"]) if arc["values"] else None
            arc = None
        if pin is not None and depth <= (pin_depth or 0):
            pin = None
    if not found:
        sys.exit(f"FAIL  {path}: no pin read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label-before", default="before")
    parser.add_argument("--label-after", default="after")
    args = parser.parse_args()
    before, after = arcs(args.before), arcs(args.after)

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    print(f"pins: {len(before)} in {args.label_before}, {len(after)} in {args.label_after}, "
          f"{len(only_before)} only in {args.label_before}, {len(only_after)} only in {args.label_after}")
    for name in only_before[:20]:
        print(f"  only in {args.label_before}: {name}")
    for name in only_after[:20]:
        print(f"  only in {args.label_after}: {name}")

    arc_count = [0, 0, 0]
    groups = defaultdict(lambda: [None, None])
    for name in sorted(set(before) & set(after)):
        keys_before, keys_after = set(before[name]), set(after[name])
        arc_count[0] += len(keys_before & keys_after)
        arc_count[1] += len(keys_before - keys_after)
        arc_count[2] += len(keys_after - keys_before)
        for key in keys_before - keys_after:
            print(f"  arc only in {args.label_before}: {name} {key[1]} from {key[0]}")
        for key in keys_after - keys_before:
            print(f"  arc only in {args.label_after}: {name} {key[1]} from {key[0]}")
        for key in keys_before & keys_after:
            if key[1] not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            group = groups[(BIT.sub("", name), key[1])]
            for side, value in ((0, before[name][key]), (1, after[name][key])):
                if value is not None and (group[side] is None or value > group[side]):
                    group[side] = value
    print(f"arcs: {arc_count[0]} in both, {arc_count[1]} only in {args.label_before}, "
          f"{arc_count[2]} only in {args.label_after}")
    print(f"\n{'Pin group':<22} {'Arc':<14} {args.label_before:>10} {args.label_after:>10}")
    for (name, kind), (first, second) in sorted(groups.items()):
        text = lambda value: "-" if value is None else f"{value:.4f}"
        print(f"{name:<22} {kind:<14} {text(first):>10} {text(second):>10}")


if __name__ == "__main__":
    main()
