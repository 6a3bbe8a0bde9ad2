#!/usr/bin/env python3
# ====================================================================
# power_by_kind.py   Internal, switching and leakage power by cell kind
# ====================================================================
"""Splits a level's sign-off power into internal, switching and leakage
power for each kind of cell that the census counts, for two layouts side
by side.  Each layout is a DEF and the power/instances.tsv of its whole
sign-off run."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import census  # noqa: E402

PARTS = ("internal_w", "switching_w", "leakage_w")


def by_kind(def_file, power_file):
    masters, _, _ = census.read_def(def_file, False)
    kinds, _ = census.classify(masters)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    seen = set()
    with open(power_file, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows)
        index = {column: header.index(column) for column in ("instance",) + PARTS}
        for row in rows:
            name = row[index["instance"]]
            if name not in kinds:
                continue
            seen.add(name)
            entry = sums[kinds[name]]
            for position, part in enumerate(PARTS, 1):
                entry[position] += float(row[index[part]])
    missing = set(kinds) - seen
    if missing:
        raise census.CensusError(f"{power_file} lacks {len(missing)} of the DEF's cells, first {sorted(missing)[0]}")
    for name, kind in kinds.items():
        sums[kind][0] += 1
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, metavar=("DEF", "POWER"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("DEF", "POWER"), required=True)
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    args = parser.parse_args()
    try:
        before = by_kind(*args.before)
        after = by_kind(*args.after)
    except census.CensusError as error:
        print(f"FAIL  power_by_kind: {error}")
        return 1

    first, second = args.labels
    print(f"{'kind':<12}{'cells ' + first:>14}{'cells ' + second:>14}"
          f"{'int uW':>10}{'sw uW':>10}{'leak uW':>10}{'int uW':>10}{'sw uW':>10}{'leak uW':>10}{'delta uW':>10}")
    totals = [[0, 0.0, 0.0, 0.0], [0, 0.0, 0.0, 0.0]]
    for kind in census.KINDS:
        if kind == "tile":
            continue
        a = before.get(kind, [0, 0.0, 0.0, 0.0])
        b = after.get(kind, [0, 0.0, 0.0, 0.0])
        for total, entry in zip(totals, (a, b)):
            for position in range(4):
                total[position] += entry[position]
        delta = sum(b[1:]) - sum(a[1:])
        print(f"{kind:<12}{a[0]:>14,}{b[0]:>14,}"
              + "".join(f"{value * 1e6:>10.1f}" for value in a[1:] + b[1:])
              + f"{delta * 1e6:>10.1f}")
    a, b = totals
    print(f"{'own_total':<12}{a[0]:>14,}{b[0]:>14,}"
          + "".join(f"{value * 1e6:>10.1f}" for value in a[1:] + b[1:])
          + f"{(sum(b[1:]) - sum(a[1:])) * 1e6:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
