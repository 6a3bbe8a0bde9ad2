#!/usr/bin/env python3
# ====================================================================
# grade_power.py   Block power, leakage and threshold mix of a grade
# ====================================================================
"""Compare a grade's whole sign-off runs with those of release 1.2.

Each run folder holds sign-off's report.json and power/instances.tsv.
Release 1.2's figures come from its run folders (--base-tile and
--base-top) or are typed in with their source (--base-leakage and
--base-power, tile, top's own and block in mW).
Leakage is sign-off's leakage_power_mw of each level at its power corner
(SS); the block's is eight tiles and the top's own cells.  The check
fails where a level or the block leaks more than --ceiling times 1.2,
where the block's power exceeds --power-max, where SLVT exceeds
--slvt-max percent of the cells of a level or the block, or where a file
or figure is missing.  Where given, it also fails where the tile's power
exceeds --tile-power-max, the top's own power (the block less eight
tiles) exceeds --top-power-max, or a level leaks more than --rise times
the leakage that --previous gives for it (tile, top and block, in mW).

A miss whose key stands in the --pending file as a row
"PREFIX:KEY  reason" (PREFIX from --key-prefix, grade-power unless
given) is printed as OPEN and does not fail the check;
a row whose miss is gone fails it, so that the row is removed.  The keys
are LEVEL-leakage, LEVEL-slvt, LEVEL-leakage-previous, block-power,
tile-power and top-power.
"""

import argparse
import csv
import json
import sys
from collections import Counter

TILES = 8
KINDS = ("R", "L", "SL")


def load(folder):
    try:
        figures = json.load(open(f"{folder}/report.json"))["figures"]
        rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  {folder}: {error}")
    for key in ("power_mw", "leakage_power_mw"):
        if key not in figures:
            sys.exit(f"FAIL  {folder}: report.json has no {key}")
    count, leak = Counter(), Counter()
    for row in rows:
        cell = row["cell"]
        if "_ASAP7_75t_" not in cell or cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        kind = cell.rsplit("_", 1)[1]
        if kind not in KINDS:
            sys.exit(f"FAIL  {folder}: unknown threshold of {cell}")
        count[kind] += 1
        leak[kind] += float(row["leakage_w"]) * 1e3
    return dict(power=figures["power_mw"], leakage=figures["leakage_power_mw"], count=count, leak=leak)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="the grade's tile run")
    parser.add_argument("--top", required=True, help="the grade's top run")
    parser.add_argument("--base-tile", help="release 1.2's tile run")
    parser.add_argument("--base-top", help="release 1.2's top run")
    parser.add_argument("--base-leakage", help="release 1.2's leakage typed in: TILE,TOP,BLOCK in mW")
    parser.add_argument("--base-power", help="release 1.2's power typed in: TILE,TOP,BLOCK in mW")
    parser.add_argument("--ceiling", type=float, default=2.5)
    parser.add_argument("--power-max", type=float, default=46.5)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--tile-power-max", type=float)
    parser.add_argument("--top-power-max", type=float)
    parser.add_argument("--previous", help="leakage of an earlier release: TILE,TOP,BLOCK in mW")
    parser.add_argument("--rise", type=float, default=1.05)
    parser.add_argument("--pending", help="the project's pending list (signoff/pending)")
    parser.add_argument("--key-prefix", default="grade-power", help="prefix of this check's rows in --pending")
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()
    pending = {}
    if args.pending:
        try:
            for line in open(args.pending):
                key, _, reason = line.strip().partition(" ")
                if key.startswith(f"{args.key_prefix}:"):
                    pending[key.split(":", 1)[1]] = reason.strip()
        except OSError as error:
            sys.exit(f"FAIL  {error}")
    misses = {}
    previous = None
    if args.previous:
        try:
            previous = dict(zip(("tile", "top", "block"), (float(value) for value in args.previous.split(","))))
        except ValueError:
            sys.exit(f"FAIL  --previous {args.previous} is not three numbers")
        if len(previous) != 3:
            sys.exit(f"FAIL  --previous {args.previous} is not three numbers")

    grade = {"tile": load(args.tile), "top": load(args.top)}
    typed = None
    if args.base_tile and args.base_top and not (args.base_leakage or args.base_power):
        base = {"tile": load(args.base_tile), "top": load(args.base_top)}
        bases = (grade, base)
    elif args.base_leakage and args.base_power and not (args.base_tile or args.base_top):
        typed = {}
        for name, text in (("leakage", args.base_leakage), ("power", args.base_power)):
            try:
                values = [float(value) for value in text.split(",")]
            except ValueError:
                values = []
            if len(values) != 3:
                sys.exit(f"FAIL  --base-{name} {text} is not three numbers")
            typed[name] = dict(zip(("tile", "top", "block"), values))
        base = {level: dict(leakage=typed["leakage"][level], power=typed["power"][level])
                for level in ("tile", "top", "block")}
        bases = (grade,)
    else:
        sys.exit("FAIL  give release 1.2's runs (--base-tile and --base-top) or its figures "
                 "(--base-leakage and --base-power), not both")
    for runs in bases:
        block = dict(power=runs["top"]["power"],
                     leakage=TILES * runs["tile"]["leakage"] + runs["top"]["leakage"],
                     count=Counter(), leak=Counter())
        for kind in KINDS:
            block["count"][kind] = TILES * runs["tile"]["count"][kind] + runs["top"]["count"][kind]
            block["leak"][kind] = TILES * runs["tile"]["leak"][kind] + runs["top"]["leak"][kind]
        runs["block"] = block

    failed = False
    lines = [
        "=====  ==========  ==========  =====  =======  =======  ======  ========  =========",
        "Level  1.2 (mW)    Grade (mW)  Ratio  LVT      SLVT     SLVT %  LVT (mW)  SLVT (mW)",
        "=====  ==========  ==========  =====  =======  =======  ======  ========  =========",
    ]
    for level in ("tile", "top", "block"):
        g, b = grade[level], base[level]
        ratio = g["leakage"] / b["leakage"]
        cells = sum(g["count"].values())
        slvt = 100.0 * g["count"]["SL"] / cells if cells else 100.0
        lines.append(f"{level:<5}  {b['leakage']:10.4f}  {g['leakage']:10.4f}  {ratio:5.2f}  "
                     f"{g['count']['L']:7,d}  {g['count']['SL']:7,d}  {slvt:6.1f}  "
                     f"{g['leak']['L']:8.4f}  {g['leak']['SL']:9.4f}")
        if ratio > args.ceiling:
            misses[f"{level}-leakage"] = f"{level} leakage {g['leakage']:.4f} mW is {ratio:.2f} times 1.2's (at most {args.ceiling})"
        if slvt > args.slvt_max:
            misses[f"{level}-slvt"] = f"{level} SLVT {slvt:.1f}% of cells (at most {args.slvt_max}%)"
        if previous and g["leakage"] > args.rise * previous[level]:
            misses[f"{level}-leakage-previous"] = (f"{level} leakage {g['leakage']:.4f} mW over {args.rise} times "
                                                   f"{previous[level]:.4f} mW")
    lines.append(lines[0])
    power = grade["block"]["power"]
    tile_power = grade["tile"]["power"]
    top_power = power - TILES * tile_power
    lines.append("")
    lines.append(f"Block power {power:.3f} mW (1.2: {base['block']['power']:.3f} mW), at most {args.power_max} mW")
    lines.append(f"Tile power {tile_power:.3f} mW, top's own {top_power:.3f} mW")
    if previous:
        lines.append(f"Leakage at most {args.rise} times {previous['tile']:.4f}, {previous['top']:.4f} "
                     f"and {previous['block']:.4f} mW (tile, top, block)")
    if power > args.power_max:
        misses["block-power"] = f"block power {power:.3f} mW over {args.power_max} mW"
    if args.tile_power_max is not None and tile_power > args.tile_power_max:
        misses["tile-power"] = f"tile power {tile_power:.3f} mW over {args.tile_power_max} mW"
    if args.top_power_max is not None and top_power > args.top_power_max:
        misses["top-power"] = f"top's own power {top_power:.3f} mW over {args.top_power_max} mW"
    for key, text in misses.items():
        if key in pending:
            print(f"OPEN  {text} (signoff/pending {args.key_prefix}:{key})")
        else:
            print(f"FAIL  {text}")
            failed = True
    for key in pending:
        if key not in misses:
            print(f"FAIL  signoff/pending row {args.key_prefix}:{key} names no miss; remove it")
            failed = True
    print("\n".join(lines))
    if args.table:
        open(args.table, "w").write("\n".join(lines) + "\n")
    opened = [key for key in misses if key in pending]
    status = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"{status}  grade power and leakage" + (f", open: {', '.join(opened)}" if opened and not failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
