#!/usr/bin/env python3
# ====================================================================
# grade_paths.py   Failing setup endpoints of a level, by class, with
#                  the cell, wire and skew shares of each class's worst
# ====================================================================
"""Sort the failing setup paths that scripts/grade_paths.tcl wrote.

Reads DIR/{tile,top,flat}_GRADE.setup.rpt (the timer's clock-expanded
reports, one path an endpoint) and writes a reStructuredText table of
classes: count, worst slack, and on the worst path the launch clock to
output, the cell delay, the wire delay and the clock skew.  A report
whose count of paths differs from its count of slack lines, a path whose
shares do not add up to its arrival, or an endpoint that no class takes
is an error, so the script fails rather than leave a path out.
"""

import argparse
import re
import sys

CLASSES = [
    ("steer", "Top steering, port registers and collision buffer to the tile pins"),
    ("tile_input", "Tile input stage, tile pin to input register"),
    ("tile_write", "Tile collision decision and transposed write, from the input registers"),
    ("tile_read", "Read select and tile read registers"),
    ("operand_out", "Operand output registers to op_*"),
    ("edge_ports", "Load-port inputs and ready outputs, with the ready registers"),
    ("buffer", "Collision buffer's own paths"),
    ("other", "Others"),
]

LABELS = {
    "tile": "Tile of 1.2 alone",
    "top": "Top of 1.2 with the tile's view",
    "flat": "Top of 1.2 flat with eight tiles",
    "top_1_2_1": "Top of 1.2.1 with the tile's view",
    "flat_1_2_1": "Top of 1.2.1 flat with eight tiles",
    "worst_tile": "Tile of the grade alone, worst path",
    "worst_top": "Top of the grade with the tile's view, worst path",
    "worst_flat": "Top of the grade flat with eight tiles, worst path",
}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "IQ", "IQN"}
TOP_EDGE_OUTPUTS = re.compile(r"^(ld_ready|wb_ready|\w*_row_error|scan_out)")
TILE_PIN = re.compile(r"^g_tile\[\d+\]\.u_tile/")


def classify(level, start, end, start_port, end_port):
    """Class of one path from its start and end names."""
    in_tile_end = bool(TILE_PIN.match(end)) or (level == "top" and end.startswith("g_tile["))
    in_tile_start = bool(TILE_PIN.match(start)) or (level == "top" and start.startswith("g_tile["))
    local_start = TILE_PIN.sub("", start)
    local_end = TILE_PIN.sub("", end)
    if level == "tile":
        if start_port:
            return "tile_input"
        if end_port:
            return "tile_read"
        if local_end.startswith("u_row_bank.read_data_q") or local_start.startswith("u_config.phase_q") \
                or local_start.startswith("u_config.active_q"):
            return "tile_read"
        if local_start.startswith("u_input."):
            return "tile_write"
        return "other"
    # top or flat
    if end_port and end.startswith("op_"):
        return "operand_out"
    if start_port or (end_port and TOP_EDGE_OUTPUTS.match(end)) or re.match(r"u_\w+_port\.ready_q", end):
        return "edge_ports"
    if in_tile_start and in_tile_end:
        if local_end.startswith("u_row_bank.read_data_q") or local_start.startswith("u_config."):
            return "tile_read"
        if local_start.startswith("u_input."):
            return "tile_write"
        return "other"
    if in_tile_end and not in_tile_start:
        return "steer"
    if start.startswith("u_buffer.") and end.startswith("u_buffer."):
        return "buffer"
    if in_tile_start and not in_tile_end:
        return "operand_out" if end.startswith("u_output") else "other"
    return "other"


def read_paths(path, level):
    text = open(path).read()
    chunks = text.split("Startpoint:")[1:]
    if text.count("slack (") != len(chunks):
        sys.exit(f"FAIL  {path}: {len(chunks)} paths but {text.count('slack (')} slack lines")
    paths = []
    for chunk in chunks:
        start = chunk.split()[0]
        end = re.search(r"Endpoint:\s*(\S+)", chunk).group(1)
        start_port = "(input port" in chunk.split("Endpoint:")[0]
        end_port = re.search(r"Endpoint:\s*\S+\s*\(output port", chunk) is not None
        slack = float(re.search(r"(-?[\d.]+)\s+slack \(", chunk).group(1))
        arrival = float(re.search(r"(-?[\d.]+)\s+data arrival time", chunk).group(1))
        body = chunk.split("Time   Description")[1]
        launch_part, capture_part = body.split("data arrival time", 1)
        points = []
        for line in launch_part.splitlines():
            m = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?", line)
            if m:
                points.append((float(m.group(1)), float(m.group(2)), m.group(3), m.group(4)))
        # Launch: the clock at the start register's clock pin, or the
        # reference clock before the input delay at a port
        launch, external, first = None, 0.0, None
        if start_port:
            m = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+\S\s*input external delay", chunk) or \
                re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay", chunk)
            external = float(m.group(1))
            launch = float(m.group(2)) - external
            first = next(i for i, p in enumerate(points) if p[2] == start)
        else:
            for i, (incr, time, pin, cell) in enumerate(points):
                if pin.startswith(start + "/") and pin.rsplit("/", 1)[1] in ("CLK", "CK"):
                    launch, first = time, i + 1
                    break
        if launch is None or first is None:
            sys.exit(f"FAIL  {path}: no launch point found for {start}")
        cell = wire = 0.0
        for incr, time, pin, cellname in points[first:]:
            leaf = pin.rsplit("/", 1)[-1]
            if cellname == "in" or (cellname == "trf_tile" and leaf.startswith("op_")) or leaf in OUTPUT_PINS:
                cell += incr
            else:
                wire += incr
        data = arrival - launch - external
        if abs(cell + wire - data) > 0.02 * max(1, len(points)):
            sys.exit(f"FAIL  {path}: {start} -> {end}: cell {cell:.2f} + wire {wire:.2f} is not the data time {data:.2f}")
        # Capture clock at the end register; none at a port or at a
        # hardened block's pin, whose view holds its own clock tree
        capture = None
        for line in capture_part.split("data required time")[0].splitlines():
            m = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)", line)
            if m and m.group(3).startswith(end + "/"):
                capture = float(m.group(2))
        edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", capture_part, re.M)
        crpr_m = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", capture_part)
        crpr = float(crpr_m.group(1)) if crpr_m else 0.0
        macro_end = level == "top" and end.startswith("g_tile[")
        if capture is None or edge is None or end_port or start_port or macro_end:
            skew = None
        else:
            skew = launch - (capture - float(edge.group(2))) - crpr
        paths.append(dict(start=start, end=end, start_port=start_port, end_port=end_port, slack=slack,
                          cell=cell, wire=wire, skew=skew, data=data))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="tile,top,flat")
    args = parser.parse_args()

    out = [".. Generated by make grade-paths (scripts/grade_paths.py). Do not edit.", ""]
    for level in args.levels.split(","):
        report = f"{args.dir}/{level}_{args.grade}.setup.rpt"
        kind = level.split("_")[1] if level.startswith("worst_") else level.split("_")[0]
        paths = read_paths(report, kind)
        head = open(report).readline().strip("# \n")
        by_class = {}
        for p in paths:
            c = classify(kind, p["start"], p["end"], p["start_port"], p["end_port"])
            by_class.setdefault(c, []).append(p)
        title = LABELS.get(level, level) + ("" if level.startswith("worst") else f": {len(paths)} failing endpoints")
        out += [title, "-" * len(title), "", f"Timed as: {head}.", ""]
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - Class")
        out.append("     - Endpoints")
        out.append("     - Worst slack (ps)")
        out.append("     - Cell delay (ps)")
        out.append("     - Wire delay (ps)")
        out.append("     - Clock skew (ps)")
        out.append("     - Worst path")
        for key, label in CLASSES:
            ps = by_class.get(key, [])
            out.append(f"   * - {label}")
            out.append(f"     - {len(ps)}")
            if not ps:
                out += ["     - none"] * 4 + ["     -"]
                continue
            w = min(ps, key=lambda p: p["slack"])
            tot = w["cell"] + w["wire"]
            skew = "n/a" if w["skew"] is None else f"{w['skew']:.1f}"
            out.append(f"     - {w['slack']:.1f}")
            out.append(f"     - {w['cell']:.1f} ({100 * w['cell'] / tot:.0f}%)")
            out.append(f"     - {w['wire']:.1f} ({100 * w['wire'] / tot:.0f}%)")
            out.append(f"     - {skew}")
            out.append(f"     - ``{w['start']}`` to ``{w['end']}``")
        out.append("")
        if by_class.get("other"):
            print(f"{level}: {len(by_class['other'])} paths in class other, e.g. "
                  f"{by_class['other'][0]['start']} -> {by_class['other'][0]['end']}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
