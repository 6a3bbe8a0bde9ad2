#!/usr/bin/env python3
# ====================================================================
# gate_copy_table.py   Tables of the top's clock gate copies, by build
# ====================================================================
"""Summarises reports of flow/top/gate_copies.tcl side by side.

Each argument is LABEL=REPORT.  The table lists, for each build, the
clock gate copies of the top (all gates together) and the tree's leaf
buffers that drive the top's registers: their number, flops, the flops'
box, the copy's place against their centre, cells, input slew, load,
wire by layer, the tree cells that feed them, arrival at their clock
input, their own delay and their wire's, and the registers' arrivals.
The output is reStructuredText.  Any line that cannot be read stops the
script with an error.

    python3 scripts/gate_copy_table.py 1.3=a.tsv 2.0=b.tsv > table.rst
"""

import argparse
import collections
import statistics
import sys

COLUMNS = ("kind gate copy cell flops x_min_um x_max_um y_min_um y_max_um dx_um dy_um slew_in_ps "
           "pin_cap_ff wire_cap_ff wire_um layers feed_cell feed_fanout feed_wire_um feed_layers "
           "clk_ps gate_ps wire_late_ps wire_early_ps late_ps early_ps").split()
LOW_LAYERS = ("M1", "M2", "M3", "M4")


def read_report(path):
    rows, spread = [], None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{path}: header is not that of gate_copies.tcl")
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("# registers"):
            parts = line.split()
            try:
                spread = (int(parts[2]), float(parts[5]), float(parts[7]), float(parts[10]))
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: register line not understood: {line}")
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in ("gate", "buffer"):
            raise SystemExit(f"{path}:{number}: kind {row['kind']} not known")
        rows.append(row)
    if spread is None:
        raise SystemExit(f"{path}: no register line")
    if not any(row["kind"] == "gate" for row in rows):
        raise SystemExit(f"{path}: no clock gate copy")
    return rows, spread


def layer_share(rows, column):
    lengths = collections.Counter()
    for row in rows:
        if row[column] == "-":
            continue
        for item in row[column].split(","):
            layer, length = item.split(":")
            lengths[layer] += float(length)
    total = sum(lengths.values())
    if not total:
        return "-"
    low = sum(length for layer, length in lengths.items() if layer in LOW_LAYERS)
    return f"{100 * low / total:.0f}% / {100 * (total - low) / total:.0f}%"


def figures(rows):
    number = lambda key: [float(row[key]) for row in rows]
    mean = lambda key: statistics.mean(number(key))
    feed_nets = len({(row["feed_fanout"], row["feed_wire_um"], row["feed_layers"]) for row in rows})
    cells = collections.Counter(row["cell"].split("_")[0] for row in rows)
    return [
        ("Leaf drivers", f"{len(rows)}"),
        ("Flops each, mean", f"{mean('flops'):.1f}"),
        ("Flops' box x / y, mean um", f"{statistics.mean(float(r['x_max_um']) - float(r['x_min_um']) for r in rows):.1f}"
                                     f" / {statistics.mean(float(r['y_max_um']) - float(r['y_min_um']) for r in rows):.1f}"),
        ("Place off centre x / y, mean um", f"{statistics.mean(abs(float(r['dx_um'])) for r in rows):.2f}"
                                           f" / {statistics.mean(abs(float(r['dy_um'])) for r in rows):.2f}"),
        ("Cells", ", ".join(f"{name} {count}" for name, count in sorted(cells.items()))),
        ("Input slew SS, mean / max ps", f"{mean('slew_in_ps'):.1f} / {max(number('slew_in_ps')):.1f}"),
        ("Load pin / wire, mean fF", f"{mean('pin_cap_ff'):.2f} / {mean('wire_cap_ff'):.2f}"),
        ("Output wire, mean um", f"{mean('wire_um'):.1f}"),
        ("Output wire M2-M4 / M5-M7", layer_share(rows, "layers")),
        ("Feeding tree cells", f"{feed_nets}"),
        ("Feed fanout, mean", f"{mean('feed_fanout'):.1f}"),
        ("Feed wire, mean um", f"{mean('feed_wire_um'):.1f}"),
        ("Feed wire M2-M4 / M5-M7", layer_share(rows, "feed_layers")),
        ("Arrival at input, min / max ps", f"{min(number('clk_ps')):.1f} / {max(number('clk_ps')):.1f}"),
        ("Own delay, mean / max ps", f"{mean('gate_ps'):.1f} / {max(number('gate_ps')):.1f}"),
        ("Wire to latest flop, mean / max ps", f"{mean('wire_late_ps'):.1f} / {max(number('wire_late_ps')):.1f}"),
        ("Flops' late arrival, min / mean / max ps",
         f"{min(number('early_ps')):.1f} / {mean('late_ps'):.1f} / {max(number('late_ps')):.1f}"),
    ]


def table(title, labels, columns):
    names = [name for name, _ in columns[0]]
    widths = [max(len(title), *(len(name) for name in names))]
    for label, column in zip(labels, columns):
        widths.append(max(len(label), *(len(value) for _, value in column)))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip([title] + labels, widths)).rstrip(), rule]
    for index, name in enumerate(names):
        values = [column[index][1] for column in columns]
        lines.append("  ".join(text.ljust(width) for text, width in zip([name] + values, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
    args = parser.parse_args()
    labels, builds = [], []
    for item in args.reports:
        if "=" not in item:
            raise SystemExit(f"argument {item}: expected LABEL=REPORT")
        label, path = item.split("=", 1)
        labels.append(label)
        builds.append(read_report(path))
    print(".. Generated by scripts/gate_copy_table.py from reports of flow/top/gate_copies.tcl")
    print()
    print(table("Top registers", labels,
                [[("Registers", f"{spread[0]}"), ("Late arrival, min / max ps", f"{spread[1]:.1f} / {spread[2]:.1f}"),
                  ("Spread SS, ps", f"{spread[3]:.1f}")] for _, spread in builds]))
    print()
    for kind, title in (("gate", "Clock gate copies"), ("buffer", "Leaf buffers")):
        columns = []
        for rows, _ in builds:
            chosen = [row for row in rows if row["kind"] == kind]
            if not chosen:
                raise SystemExit(f"no {kind} rows in one of the reports")
            columns.append(figures(chosen))
        print(table(title, labels, columns))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
