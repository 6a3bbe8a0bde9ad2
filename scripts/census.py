#!/usr/bin/env python3
# ====================================================================
# census.py   Placed cells, power and hold chains of a final layout
# ====================================================================
"""Placed cells and power by kind, and hold chains by end pin and by
clock skew, of one level's final layout.  heads lists the first cell of
each hold chain for the timer (census_hold.tcl), and report reads its
paths back.

  census.py heads DEF OUT
  census.py report --design NAME --def DEF --power TSV --status FILE
                   --paths JSON --out DIR [--tile-def DEF --tile-power TSV]
"""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TILE = "trf_tile"
KINDS = ("logic", "scan_flop", "clock_gate", "clock_tree", "hold", "repair", "port_buffer", "spare", "tile", "other")
HOPS = ("register", "port", "tile")
HOP_LABELS = {"register": "register to register", "port": "to or from a port", "tile": "at a tile's clk pin"}
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SKEW_BIN_PS = 5.0

# Instance names of the cells that the layout adds
HOLD_NAME = re.compile(r"hold\d+")
NAME_KINDS = (
    ("spare", re.compile(r"spare_\S+")),
    ("hold", HOLD_NAME),
    ("clock_tree", re.compile(r"clkbuf_\S+|clkload\S*|tile_clock_delay_\d+")),
    ("repair", re.compile(r"(rebuffer|split|remap|wire|max_cap|max_length|load_slew)\d+")),
    ("port_buffer", re.compile(r"(input|output)\d+")),
)
LOGIC_NAME = re.compile(r"_\d+_")
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

COMPONENT = re.compile(r"\s*- (\S+) (\S+)((?: \+ [^;]*)?) ;")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+")
NET_HEAD = re.compile(r"\s*- (\S+)((?:\s+\(\s+\S+\s+\S+\s+\))*)\s+([+;])")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


class CensusError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell_type(master):
    return re.sub(r"_ASAP7_75t_[RLS]$", "", master)


def name_group(name):
    return re.sub(r"\d+", "N", name)


# --------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise CensusError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_components(text, path):
    count, body = section(text, "COMPONENTS", path)
    masters = {}
    for number, line in enumerate(body.splitlines(), 1):
        match = COMPONENT.fullmatch(line)
        if not match:
            raise CensusError(f"{path}: COMPONENTS line {number} not understood: {line.strip()[:120]}")
        name, master, options = unescape(match.group(1)), match.group(2), match.group(3)
        if not PLACEMENT.search(options):
            raise CensusError(f"{path}: component {name} is not placed")
        if name in masters:
            raise CensusError(f"{path}: component {name} twice")
        masters[name] = master
    if len(masters) != count:
        raise CensusError(f"{path}: COMPONENTS says {count}, {len(masters)} lines found")
    return masters


def read_nets(text, path):
    count, body = section(text, "NETS", path)
    pins = {}
    net_of = {}
    entries = re.split(r"\n(?=\s+- )", body.strip("\n"))
    for entry in entries:
        match = NET_HEAD.match(entry)
        if not match:
            raise CensusError(f"{path}: net not understood: {entry.strip()[:120]}")
        net = unescape(match.group(1))
        connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(match.group(2))]
        pins[net] = connections
        for connection in connections:
            if connection[0] != "PIN":
                net_of[connection] = net
    if len(pins) != count:
        raise CensusError(f"{path}: NETS says {count}, {len(pins)} nets found")
    return pins, net_of


def read_def(path, with_nets=False):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"{path}: no such file")
    text = path.read_text()
    masters = read_components(text, path)
    if not with_nets:
        return masters, None, None
    pins, net_of = read_nets(text, path)
    return masters, pins, net_of


# --------------------------------------------------------------------
# Kinds
# --------------------------------------------------------------------

def physical_family(name, master):
    for family in PHYSICAL_MASTERS:
        if master.startswith(family):
            return family
    if name.startswith("PHY_EDGE_ROW"):
        return master
    return None


def kind_of(name, master):
    if master == TILE:
        return "tile"
    for kind, pattern in NAME_KINDS:
        if pattern.fullmatch(name):
            return kind
    if master.startswith("SDFH"):
        return "scan_flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if LOGIC_NAME.fullmatch(name):
        return "logic"
    return "other"


def classify(masters):
    kinds = {}
    physical = {}
    for name, master in masters.items():
        family = physical_family(name, master)
        if family:
            physical[name] = family
        else:
            kinds[name] = kind_of(name, master)
    return kinds, physical


# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

def read_power(path, masters):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"{path}: no such file")
    power = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None:
            raise CensusError(f"{path}: empty")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise CensusError(f"{path}: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in POWER_COLUMNS}
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise CensusError(f"{path}: line {number} has {len(row)} fields, the header {len(header)}")
            name, cell = row[index["instance"]], row[index["cell"]]
            try:
                internal, switching, leakage, total = (float(row[index[column]]) for column in POWER_COLUMNS[2:])
            except ValueError:
                raise CensusError(f"{path}: line {number} has a figure that is not a number") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise CensusError(f"{path}: line {number} has a figure that is not finite")
            if abs(total - internal - switching - leakage) > 1e-5 * abs(total) + 1e-15:
                raise CensusError(f"{path}: line {number}, total_w is not the sum of its parts")
            if name in power:
                raise CensusError(f"{path}: instance {name} twice")
            if name in masters and masters[name] != cell:
                raise CensusError(f"{path}: {name} is {cell}, the DEF has {masters[name]}")
            power[name] = (total, leakage)
    absent = sorted(set(masters) - set(power))
    extra = sorted(set(power) - set(masters))
    if absent:
        raise CensusError(f"{path} lacks {len(absent)} of the DEF's instances, first {absent[0]}")
    if extra:
        raise CensusError(f"{path} names {len(extra)} instances that the DEF lacks, first {extra[0]}")
    return power


def totals(names, power):
    cells = len(names)
    total = sum(power[name][0] for name in names)
    leakage = sum(power[name][1] for name in names)
    return cells, total * 1e3, leakage * 1e6


# --------------------------------------------------------------------
# Hold chains
# --------------------------------------------------------------------

def hold_net(net_of, cell, pin):
    net = net_of.get((cell, pin))
    if net is None:
        raise CensusError(f"hold cell {cell} has no net on pin {pin}")
    return net


def chain_heads(masters, pins, net_of):
    holds = sorted((name for name in masters if HOLD_NAME.fullmatch(name)), key=lambda name: int(name[4:]))
    heads = []
    for cell in holds:
        drivers = [inst for inst, pin in pins[hold_net(net_of, cell, "A")] if HOLD_NAME.fullmatch(inst) and pin == "Y"]
        if not drivers:
            heads.append(cell)
    return holds, heads


def follow_chain(head, masters, pins, net_of, kinds):
    """Hold cells of a chain and the pins where it ends, forward from its
    first cell."""
    cells = []
    ends = []
    stack = [head]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            raise CensusError(f"hold chain from {head} reaches {cell} twice")
        seen.add(cell)
        cells.append(cell)
        sinks = [connection for connection in pins[hold_net(net_of, cell, "Y")] if connection != (cell, "Y")]
        if not sinks:
            raise CensusError(f"hold cell {cell} drives nothing")
        for inst, pin in sinks:
            if inst == "PIN":
                ends.append((pin, "port", pin, "port"))
            elif HOLD_NAME.fullmatch(inst):
                if pin != "A":
                    raise CensusError(f"hold cell {inst} is reached on pin {pin}")
                stack.append(inst)
            else:
                ends.append((f"{inst}/{pin}", cell_type(masters[inst]), pin, kinds.get(inst, "physical")))
    return cells, ends


def chains(masters, pins, net_of, kinds):
    holds, heads = chain_heads(masters, pins, net_of)
    result = {}
    covered = 0
    for head in heads:
        result[head] = follow_chain(head, masters, pins, net_of, kinds)
        covered += len(result[head][0])
    if covered != len(holds):
        raise CensusError(f"{len(holds)} hold cells, {covered} of them on chains from a first cell (a loop?)")
    return result


# --------------------------------------------------------------------
# Timer's paths
# --------------------------------------------------------------------

def read_status(path, heads):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"{path}: no such file")
    status = {}
    figures = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise CensusError(f"{path}: line {number} not understood: {line[:120]}")
        key, value = fields
        if key == "end":
            finished = value == str(len(heads))
        elif value in ("timed", "untimed"):
            status[key] = value
        else:
            try:
                figures[key] = float(value)
            except ValueError:
                raise CensusError(f"{path}: line {number} not understood: {line[:120]}") from None
    if not finished:
        raise CensusError(f"{path}: the timer did not finish the {len(heads)} chains")
    if "worst_hold_ps" not in figures:
        raise CensusError(f"{path}: no worst hold slack")
    if set(status) != set(heads):
        raise CensusError(f"{path}: the timer's chains are not those of the DEF")
    return status, figures


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"{path}: no such file")
    text = path.read_text()
    decoder = json.JSONDecoder()
    records = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at == len(text):
            return records
        try:
            document, at = decoder.raw_decode(text, at)
        except json.JSONDecodeError:
            raise CensusError(f"{path}: text that is not a path report at character {at}: {text[at:at + 80]!r}") from None
        checks = document.get("checks") if isinstance(document, dict) else None
        if not isinstance(checks, list) or len(checks) != 1:
            raise CensusError(f"{path}: a report without exactly one path, at character {at}")
        records.append(checks[0])


def pin_kind(pin, masters):
    if "/" not in pin:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    if inst not in masters:
        raise CensusError(f"path pin {pin} is on no instance of the DEF")
    return "tile" if masters[inst] == TILE else "register"


def hold_hop(head, record, masters):
    try:
        launch = record["source_clock_path"][-1]["arrival"]
        capture = record["target_clock_path"][-1]["arrival"]
        through = [point["pin"] for point in record["source_path"]]
        start, end = record["startpoint"], record["endpoint"]
        crpr, slack = record["crpr"], record["slack"]
    except (KeyError, IndexError, TypeError):
        raise CensusError(f"path through {head}/A lacks its clock paths or figures") from None
    if f"{head}/A" not in through:
        raise CensusError(f"the path reported for {head} does not pass {head}/A")
    kinds = {pin_kind(start, masters), pin_kind(end, masters)}
    hop = "tile" if "tile" in kinds else "port" if "port" in kinds else "register"
    return {
        "startpoint": start, "endpoint": end, "hop": hop,
        "launch_ps": launch * 1e12, "capture_ps": capture * 1e12,
        "skew_ps": (capture - launch) * 1e12, "crpr_ps": crpr * 1e12, "slack_ps": slack * 1e12,
    }


# --------------------------------------------------------------------
# Output
# --------------------------------------------------------------------

def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def figure_row(kind, cells, power_mw, leakage_uw):
    return [kind, cells, f"{power_mw:.4f}", f"{leakage_uw:.3f}"]


def skew_bins(hops):
    if not hops:
        return []
    low = math.floor(min(hop["skew_ps"] for hop in hops) / SKEW_BIN_PS)
    high = math.floor(max(hop["skew_ps"] for hop in hops) / SKEW_BIN_PS)
    counts = defaultdict(Counter)
    for hop in hops:
        counts[math.floor(hop["skew_ps"] / SKEW_BIN_PS)][hop["hop"]] += 1
    rows = []
    for index in range(low, high + 1):
        row = [f"{index * SKEW_BIN_PS:.0f}", f"{(index + 1) * SKEW_BIN_PS:.0f}"]
        row += [counts[index][hop] for hop in HOPS]
        rows.append(row + [sum(counts[index].values())])
    return rows


# --------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------

def heads_command(args):
    masters, pins, net_of = read_def(args.def_file, with_nets=True)
    kinds, _ = classify(masters)
    found = chains(masters, pins, net_of, kinds)
    Path(args.out).write_text("".join(f"{head}\n" for head in found))
    print(f"{len(found)} hold chains, {sum(len(cells) for cells, _ in found.values())} hold cells")


def level_figures(def_file, power_file, with_nets=False):
    masters, pins, net_of = read_def(def_file, with_nets)
    kinds, physical = classify(masters)
    power = read_power(power_file, masters)
    return masters, pins, net_of, kinds, physical, power


def report_command(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = args.design
    masters, pins, net_of, kinds, physical, power = level_figures(args.def_file, args.power, with_nets=True)
    lines = [f"{design}: {args.def_file}"]

    # Cells and power by kind
    by_kind = defaultdict(list)
    for name, kind in kinds.items():
        by_kind[kind].append(name)
    rows = [figure_row(kind, *totals(by_kind[kind], power)) for kind in KINDS]
    own = totals(list(kinds), power)
    rows.append(figure_row("own_total", *own))
    lines.append(f"  placed cells {own[0]:,}, {own[1]:.3f} mW, leakage {own[2]:.1f} uW")
    for kind in KINDS:
        cells, power_mw, leakage_uw = totals(by_kind[kind], power)
        lines.append(f"    {kind:<12} {cells:>7,}  {power_mw:8.3f} mW  {leakage_uw:8.2f} uW")
    others = Counter(name_group(name) for name in by_kind["other"])
    for group, count in others.most_common():
        lines.append(f"    other group {group}: {count}")

    # Tiles, each at the power of the tile's own run
    tiles = sorted(by_kind["tile"])
    if tiles:
        if not (args.tile_def and args.tile_power):
            raise CensusError(f"{design} holds {len(tiles)} tiles: give --tile-def and --tile-power")
        _, _, _, tile_kinds, _, tile_power = level_figures(args.tile_def, args.tile_power)
        tile = totals(list(tile_kinds), tile_power)
        inside = sum(power[name][0] for name in tiles)
        if inside != 0.0:
            raise CensusError(f"{args.power}: the tile instances carry {inside * 1e3:.4f} mW of their own")
        for name in tiles:
            rows.append(figure_row(name, *tile))
        block = tuple(own[index] + len(tiles) * tile[index] for index in range(3))
        rows.append(figure_row("block_total", *block))
        lines.append(f"  each of {len(tiles)} tiles {tile[0]:,} cells, {tile[1]:.3f} mW, leakage {tile[2]:.1f} uW"
                     f" (tile run {args.tile_power})")
        lines.append(f"  block {block[0]:,} cells, {block[1]:.3f} mW, leakage {block[2]:.1f} uW")
    write_csv(out / f"{design}.csv", ("kind", "cells", "power_mw", "leakage_uw"), rows)

    # Physical cells apart
    by_family = defaultdict(list)
    for name, family in physical.items():
        by_family[family].append(name)
    write_csv(out / f"{design}_physical.csv", ("family", "cells", "power_mw", "leakage_uw"),
              [figure_row(family, *totals(names, power)) for family, names in sorted(by_family.items())])
    lines.append("  physical, not counted: " + ", ".join(
        f"{family} {len(names):,}" for family, names in sorted(by_family.items())))

    # Hold chains by end pin
    found = chains(masters, pins, net_of, kinds)
    ends = Counter(end[1:] for _, chain_ends in found.values() for end in chain_ends)
    write_csv(out / f"{design}_hold_ends.csv", ("end_cell", "end_pin", "end_kind", "ends"),
              [[*end, count] for end, count in sorted(ends.items(), key=lambda item: (-item[1], item[0]))])
    lengths = Counter(len(cells) for cells, _ in found.values())
    lines.append(f"  hold chains {len(found):,} of {len(by_kind['hold']):,} cells, {sum(ends.values()):,} ends;"
                 f" cells a chain " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    for (cell, pin, kind), count in sorted(ends.items(), key=lambda item: -item[1])[:4]:
        lines.append(f"    ends at {cell} {pin} ({kind}): {count}")

    # Hold chains by clock skew
    status, figures = read_status(args.status, list(found))
    records = read_paths(args.paths)
    timed = [head for head in found if status[head] == "timed"]
    if len(records) != len(timed):
        raise CensusError(f"{args.paths}: {len(records)} paths for {len(timed)} timed chains")
    hops = {head: hold_hop(head, record, masters) for head, record in zip(timed, records)}
    chain_rows = []
    for head, (cells, chain_ends) in found.items():
        row = [head, len(cells), " ".join(end[0] for end in chain_ends)]
        hop = hops.get(head)
        if hop:
            row += [hop["startpoint"], hop["endpoint"], hop["hop"]]
            row += [f"{hop[key]:.2f}" for key in ("launch_ps", "capture_ps", "skew_ps", "crpr_ps", "slack_ps")]
        else:
            row += ["", "", "untimed", "", "", "", "", ""]
        chain_rows.append(row)
    write_csv(out / f"{design}_hold_chains.csv",
              ("first_cell", "cells", "ends", "startpoint", "endpoint", "hop",
               "launch_ps", "capture_ps", "skew_ps", "crpr_ps", "slack_ps"), chain_rows)
    write_csv(out / f"{design}_hold_skew.csv", ("skew_from_ps", "skew_to_ps", *HOPS, "all"),
              skew_bins(list(hops.values())))
    by_hop = Counter(hop["hop"] for hop in hops.values())
    small = Counter(hop["hop"] for hop in hops.values() if hop["skew_ps"] < SKEW_BIN_PS)
    lines.append(f"  worst hold slack at FF {figures['worst_hold_ps']:.2f} ps;"
                 f" chains timed {len(hops):,}, untimed {len(found) - len(hops):,}")
    for hop in HOPS:
        skews = sorted(item["skew_ps"] for item in hops.values() if item["hop"] == hop)
        if skews:
            lines.append(f"    {HOP_LABELS[hop]:<20} {by_hop[hop]:>6,} chains, skew < 5 ps: {small[hop]:,};"
                         f" skew from {skews[0]:.1f} to {skews[-1]:.1f} ps, median {skews[len(skews) // 2]:.1f} ps")
    summary = "\n".join(lines) + "\n"
    (out / f"{design}.txt").write_text(summary)
    print(summary, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    heads = commands.add_parser("heads")
    heads.add_argument("def_file")
    heads.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("--design", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--power", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--paths", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--tile-def")
    report.add_argument("--tile-power")
    args = parser.parse_args()
    try:
        (heads_command if args.command == "heads" else report_command)(args)
    except CensusError as error:
        sys.exit(f"FAIL  census: {error}")


if __name__ == "__main__":
    main()
