#!/usr/bin/env python3
# ====================================================================
# cell_counts.py   Cell counts of a flat gate netlist by kind
# ====================================================================

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("taps_and_fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]


def count(path):
    with open(path) as stream:
        text = stream.read()
    counts = {"total": 0}
    counts.update({name: 0 for name, _ in KINDS})
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        counts["total"] += 1
        for name, pattern in KINDS:
            if pattern.match(cell):
                counts[name] += 1
    return counts


def main():
    path, label = sys.argv[1], sys.argv[2]
    counts = count(path)
    print(label + "  " + "  ".join(f"{key} {value}" for key, value in counts.items()))
    if counts["total"] == 0:
        sys.exit(f"cell_counts: no cells in {path}")


if __name__ == "__main__":
    main()
