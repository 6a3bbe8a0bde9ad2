#!/usr/bin/env python3
# ====================================================================
# gds_layer_xor.py   Layers on which two streams differ
# ====================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allowed", nargs="+", type=int, required=True,
                        help="GDS layer numbers that may differ; every other layer must not")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"gds_layer_xor: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit("gds_layer_xor: the streams have different database units")

    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    lines = [f"{'layer':>7s} {'shapes before':>14s} {'shapes after':>13s} {'xor area um2':>13s}  verdict"]
    failed = False
    changed = []
    for layer, datatype in pairs:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        verdict = "same"
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype}")
            verdict = "differs"
            if layer not in args.allowed:
                verdict = "FAIL layer may not change"
                failed = True
        lines.append(f"{layer:>4d}/{datatype:<3d}{regions[0].count():>13d} {regions[1].count():>13d} {area:>13.4f}  {verdict}")
    lines.append("changed layers: " + (" ".join(changed) if changed else "none"))
    lines.append(("FAIL" if failed else "PASS") + "  only layers " + " ".join(str(layer) for layer in args.allowed) + " may change")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
