#!/usr/bin/env python3
# ====================================================================
# closure_tables.py   The top's register clock arrivals by group and its
#                     SLVT cells by path group, as reStructuredText
# ====================================================================
"""Sums up the files of scripts/closure_tables.tcl.

    closure_tables.py clock LABEL=FILE [LABEL=FILE ...]
    closure_tables.py vt LABEL=TSV:POWER [LABEL=TSV:POWER ...]
    closure_tables.py gates COUNT LABEL=FILE [LABEL=FILE ...]

clock: for each file (one line a top register), the late arrival at SS by
register group, with the tree levels above the register, the gate cells,
the mean arrival at the gates' clock pins and the mean delay of the leaf
driver (gate or buffer) from its input to the registers.

gates: from the same files as clock, the COUNT clock gate copies whose
registers arrive latest and the COUNT earliest, with their cells, flops,
clock pin arrival and delay.

vt: for each file (one line an SLVT cell of the top), the cells and their
leakage by path group, the leakage read from the sign-off power file
(power/instances.tsv) of the same layout.

Every file must exist, hold its header and parse whole; a line that does
not, a cell missing from the power file, or an empty file fails.
"""

import collections
import csv
import statistics
import sys

CLOCK_FIELDS = ["register", "group", "arrival", "levels", "gate", "gate_clk_arrival",
                "leaf_cell", "leaf_out_arrival", "path", "gate_inst", "leaf_inst"]
VT_FIELDS = ["cell", "master", "group", "setup_slack", "hold_slack", "endpoint"]
GROUP_NAMES = {
    "entry": "collision buffer entries (gated)",
    "buffer": "collision buffer control",
    "steering": "port target registers",
    "load": "load port registers",
    "writeback": "writeback port registers",
    "operand": "operand output registers",
    "output": "output control registers",
    "spare": "spare flops",
    "other": "reset register",
    "chain end": "scan chain ends",
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_tsv(path, fields):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != fields:
                fail(f"{path}: header {reader.fieldnames}, expected {fields}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            fail(f"{path}:{number}: wrong number of fields")
    return rows


def number(path, row, key):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} of {row.get('register') or row.get('cell')} is {row[key]!r}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def clock(args):
    for arg in args:
        label, _, path = arg.partition("=")
        rows = read_tsv(path, CLOCK_FIELDS)
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row["group"]].append(row)
        out = []
        every = [number(path, row, "arrival") for row in rows]
        for name in list(GROUP_NAMES) + sorted(set(groups) - set(GROUP_NAMES)):
            members = groups.get(name)
            if not members:
                continue
            arrivals = [number(path, row, "arrival") for row in members]
            levels = collections.Counter(row["levels"] for row in members)
            gates = collections.Counter(row["gate"].replace("_ASAP7_75t_R", "") for row in members
                                        if row["gate"] != "-")
            gated = [row for row in members if row["gate"] != "-"]
            gate_clk = [number(path, row, "gate_clk_arrival") for row in gated]
            leaf = [number(path, row, "leaf_out_arrival") for row in members]
            # Delay from the leaf driver's input: the gate's clock pin for
            # gated registers; buffers' inputs are not in the file
            gate_delay = [number(path, row, "leaf_out_arrival") - number(path, row, "gate_clk_arrival")
                          for row in gated]
            out.append([
                GROUP_NAMES.get(name, name), str(len(members)),
                f"{min(arrivals):.1f}", f"{statistics.mean(arrivals):.1f}", f"{max(arrivals):.1f}",
                f"{max(arrivals) - min(arrivals):.1f}",
                " ".join(f"{level}:{count}" for level, count in sorted(levels.items())),
                " ".join(f"{gate}:{count}" for gate, count in sorted(gates.items())) or "-",
                f"{statistics.mean(gate_clk):.1f}" if gate_clk else "-",
                f"{statistics.mean(gate_delay):.1f}" if gate_delay else "-",
                f"{min(leaf):.1f}-{max(leaf):.1f}",
            ])
        out.append(["all top registers", str(len(rows)), f"{min(every):.1f}",
                    f"{statistics.mean(every):.1f}", f"{max(every):.1f}",
                    f"{max(every) - min(every):.1f}", "", "", "", "", ""])
        print(f"{label}\n")
        print(table(["Group", "Regs", "Min", "Mean", "Max", "Spread", "Buffer levels", "Gate cells",
                     "Gate CLK", "Gate delay", "Leaf driver out"], out))
        print()


def gates(args):
    try:
        count = int(args[0])
    except (IndexError, ValueError):
        fail("gates needs a COUNT")
    for arg in args[1:]:
        label, _, path = arg.partition("=")
        rows = read_tsv(path, CLOCK_FIELDS)
        copies = collections.defaultdict(list)
        for row in rows:
            if row["gate"] != "-":
                copies[row["gate_inst"]].append(row)
        if not copies:
            fail(f"{path} has no gated register")
        listed = []
        for name, members in copies.items():
            arrivals = [number(path, row, "arrival") for row in members]
            clk = number(path, members[0], "gate_clk_arrival")
            listed.append((max(arrivals), min(arrivals), name, members[0]["gate"].replace("_ASAP7_75t_R", ""),
                           len(members), clk, number(path, members[0], "leaf_out_arrival") - clk))
        listed.sort()
        out = [[name, cell, str(flops), f"{clk:.1f}", f"{delay:.1f}", f"{low:.1f}", f"{high:.1f}"]
               for high, low, name, cell, flops, clk, delay in listed[-count:][::-1] + listed[:count]]
        print(f"{label}: the {count} latest and the {count} earliest of {len(listed)} gate copies\n")
        print(table(["Gate copy", "Cell", "Flops", "CLK", "Delay", "Earliest", "Latest"], out))
        print()


def vt(args):
    for arg in args:
        label, _, paths = arg.partition("=")
        tsv, _, power = paths.partition(":")
        rows = read_tsv(tsv, VT_FIELDS)
        try:
            with open(power, newline="") as handle:
                leakage = {row["instance"]: float(row["leakage_w"])
                           for row in csv.DictReader(handle, delimiter="\t")}
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {power}: {error}")
        groups = collections.defaultdict(list)
        for row in rows:
            if row["cell"] not in leakage:
                fail(f"{row['cell']} of {tsv} is not in {power}")
            group = row["group"]
            if row["cell"].startswith("hold"):
                group = "hold repair buffers"
            elif group.startswith("tile data pin wb_rep"):
                group = "tile replay pins (wb_rep_data, _row, _layout)"
            elif group.startswith("tile data pin "):
                group = "tile pin " + group[len("tile data pin "):]
            elif group == "tile valid pin":
                group = "tile valid pins (ld_valid, wb_rep_valid, wb_new_valid)"
            elif group == "clock gate enable":
                group = "top clock gate enables"
            elif group.startswith("register "):
                group = "top registers: " + GROUP_NAMES.get(group[len("register "):], group)
            groups[group].append(row)
        out = []
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            slacks = [number(tsv, row, "setup_slack") for row in members if row["setup_slack"] != "-"]
            out.append([name, str(len(members)),
                        f"{sum(leakage[row['cell']] for row in members) * 1e3:.4f}",
                        f"{min(slacks):.1f}" if slacks else "-",
                        f"{statistics.mean(slacks):.1f}" if slacks else "-"])
        out.append(["all", str(len(rows)), f"{sum(leakage[row['cell']] for row in rows) * 1e3:.4f}", "", ""])
        print(f"{label}\n")
        print(table(["Path group (endpoint of the worst setup path)", "Cells", "Leakage (mW)",
                     "Worst setup (ps)", "Mean setup (ps)"], out))
        print()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("clock", "vt", "gates"):
        print(__doc__)
        sys.exit(2)
    {"clock": clock, "vt": vt, "gates": gates}[sys.argv[1]](sys.argv[2:])


if __name__ == "__main__":
    main()
