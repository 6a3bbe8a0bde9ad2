#!/usr/bin/env python3
# ====================================================================
# pin_table.py   Outline, pin, layer and bump tables from final DEFs
# ====================================================================
"""Tables of the top's outline, pins, layers and bumps for the
integration notes."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_run import RunError, layout_run, report  # noqa: E402
import top_bumps  # noqa: E402

EDGES = ("south", "north", "west", "east")
WRAP = 52


class DefError(Exception):
    pass


# --------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    return {
        "path": str(path),
        "scale": scale,
        "die": tuple(int(value) / scale for value in die.groups()),
        "pins": read_pins(section(text, "PINS", path), scale, path),
        "components": section(text, "COMPONENTS", path),
        "signal_um": signal_wire(section(text, "NETS", path), scale),
        "supply": supply_wire(section(text, "SPECIALNETS", path), scale),
    }


def read_pins(body, scale, path):
    pins = []
    for block in re.split(r"^    - ", body, flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not (direction and place and shapes):
            raise DefError(f"{path}: pin {name} has no direction, placement or shape")
        if place.group(3) != "N":
            raise DefError(f"{path}: pin {name} is placed {place.group(3)}; only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        rects = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name, "direction": direction.group(1),
                     "use": use.group(1) if use else "SIGNAL", "rects": rects})
    if not pins:
        raise DefError(f"{path}: no pins")
    return pins


ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (M\d+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                   r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?")


def signal_wire(body, scale):
    """Wire length in um on each layer, vias and patches left out."""
    length = defaultdict(float)
    for layer, x0, y0, x1, y1 in ROUTE.findall(body):
        if not x1:
            length.setdefault(layer, 0.0)
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
    return dict(length)


SPECIAL = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) \( -?\d+ -?\d+ \) (\(|\w+)")


def supply_wire(body, scale):
    """{layer: {"rails", "straps", "vias"} with widths} of the supply nets."""
    found = defaultdict(lambda: defaultdict(set))
    for layer, width, shape, after in SPECIAL.findall(body):
        if after != "(":
            found[layer]["vias"].add(0.0)
        elif shape == "FOLLOWPIN":
            found[layer]["rails"].add(int(width) / scale)
        elif shape == "STRIPE":
            found[layer]["straps"].add(int(width) / scale)
    return found


def macro_origins(layout, master):
    origins = []
    for name, x, y, orient in re.findall(rf"^    - (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                         layout["components"], re.M):
        origins.append((name.replace("\\", ""), int(x) / layout["scale"], int(y) / layout["scale"], orient))
    return sorted(origins, key=lambda item: item[1])


# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

def bounding(rects):
    return (min(r[1] for r in rects), min(r[2] for r in rects), max(r[3] for r in rects), max(r[4] for r in rects))


def edges_touched(box, die, tolerance=1e-4):
    x0, y0, x1, y1 = box
    touched = []
    if abs(y0 - die[1]) < tolerance:
        touched.append("south")
    if abs(y1 - die[3]) < tolerance:
        touched.append("north")
    if abs(x0 - die[0]) < tolerance:
        touched.append("west")
    if abs(x1 - die[2]) < tolerance:
        touched.append("east")
    return touched


def offset(box, edge, die):
    """Centre of the shape along its edge, from the outline's lower-left corner."""
    if edge in ("south", "north"):
        return (box[0] + box[2]) / 2 - die[0]
    return (box[1] + box[3]) / 2 - die[1]


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(base, bit):
    """Interface group of a top port.  Scan chains 4k to 4k+3 and operand
    bits 128k to 128k+127 belong to tile k."""
    if base.startswith("ld_"):
        return "Load port"
    if base == "clk":
        return "Clock"
    if base in ("rst_n", "scan_en"):
        return "Reset and scan enable"
    if base.startswith("wb_"):
        return "Writeback port"
    if base in ("scan_in", "scan_out") and bit is not None:
        return "Scan, top chains" if bit >= 32 else f"Scan, tile {bit // 4} chains"
    if base in ("op_lane_data", "op_row_data") and bit is not None:
        return f"Operands, tile {bit // 128}"
    if base in ("op_lane_valid", "op_row_valid") and bit is not None:
        return f"Operands, tile {bit}"
    if base == "op_phase":
        return "Operand phase"
    return None


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    runs = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        if bit == runs[-1][1] - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def port_list(members):
    by_base = defaultdict(list)
    for name in members:
        base, bit = split_name(name)
        by_base[base].append(bit)
    names = []
    for base in sorted(by_base):
        bits = [bit for bit in by_base[base] if bit is not None]
        names.append(f"{base}[{bit_ranges(bits)}]" if bits else base)
    return ", ".join(names)


def signal_pins(layout):
    die = layout["die"]
    rows = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = bounding(pin["rects"])
        touched = edges_touched(box, die)
        if len(touched) != 1:
            raise DefError(f"{layout['path']}: pin {pin['name']} touches {len(touched)} die edges, not one")
        layers = sorted({rect[0] for rect in pin["rects"]})
        rows.append({"port": pin["name"], "direction": pin["direction"].lower(), "edge": touched[0],
                     "layer": "/".join(layers), "offset": offset(box, touched[0], die),
                     "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                     "width": (box[2] - box[0]) if touched[0] in ("south", "north") else (box[3] - box[1]),
                     "depth": (box[3] - box[1]) if touched[0] in ("south", "north") else (box[2] - box[0])})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["offset"], row["port"]))
    return rows


def pin_groups(rows, path):
    groups = defaultdict(list)
    for row in rows:
        base, bit = split_name(row["port"])
        group = group_of(base, bit)
        if group is None:
            raise DefError(f"{path}: port {row['port']} belongs to no interface group")
        groups[(EDGES.index(row["edge"]), group, row["layer"])].append(row)
    table = []
    for (edge_index, label, layer), members in sorted(
            groups.items(), key=lambda item: (item[0][0], min(row["offset"] for row in item[1]))):
        offsets = [row["offset"] for row in members]
        table.append((label, EDGES[edge_index], layer, min(offsets), max(offsets), len(members),
                      port_list(row["port"] for row in members)))
    return table


def supply_pins(layout):
    die = layout["die"]
    summary = defaultdict(list)
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        # Each M9 strap comes with two edge stubs that lie inside it, and
        # only the strap is counted
        rects = pin["rects"]
        kept = [rect for rect in rects if not any(
            other is not rect and other[0] == rect[0] and other[1] <= rect[1] and other[2] <= rect[2]
            and other[3] >= rect[3] and other[4] >= rect[4] and other[1:] != rect[1:] for other in rects)]
        unique = sorted(set(kept))
        for layer, x0, y0, x1, y1 in unique:
            touched = tuple(edges_touched((x0, y0, x1, y1), die))
            if len(touched) == 1:
                upright = touched[0] in ("south", "north")
            else:
                upright = (y1 - y0) >= (x1 - x0)
            width = round((x1 - x0) if upright else (y1 - y0), 3)
            centre = (x0 + x1) / 2 - die[0] if upright else (y0 + y1) / 2 - die[1]
            summary[(pin["name"], layer, touched, width)].append(centre)
    return summary


# --------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------

def simple_table(header, rows):
    """reStructuredText simple table; a cell may hold several lines."""
    cells = [[str(cell).split("\n") for cell in row] for row in rows]
    widths = [max([len(header[index])] + [len(line) for row in cells for line in row[index]])
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        for depth in range(max(len(cell) for cell in row)):
            parts = [cell[depth] if depth < len(cell) else "" for cell in row]
            lines.append("  ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def wrap(text, width=WRAP):
    lines, line = [], ""
    for word in text.split(" "):
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def banner(script, sources):
    return f".. Generated by scripts/{script} from {', '.join(sources)}.  Do not edit.\n\n"


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
    print(f"wrote {path}")


def outline_text(top, tile, tile_master, top_run, tile_run):
    die, cell = top["die"], tile["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    origins = macro_origins(top, tile_master)
    if not origins:
        raise DefError(f"{top['path']}: no instance of {tile_master}")
    orients = sorted({orient for *_, orient in origins})
    rows = [
        ("Outline", f"{width:.3f} x {height:.3f} um"),
        ("Area", f"{width * height:,.1f} um2"),
        ("Aspect ratio", f"{width / height:.2f}:1"),
        ("Origin", "outline's lower-left corner, (0, 0)"),
        ("Tile outline", f"{cell[2] - cell[0]:.3f} x {cell[3] - cell[1]:.3f} um"),
        ("Tile instances", f"{len(origins)}, orientation {', '.join('R0' if o == 'N' else o for o in orients)}"),
        ("Tile lower-left x (um)", wrap(", ".join(f"{x:.3f}" for _, x, _, _ in origins), 40)),
        ("Tile lower-left y (um)", ", ".join(sorted({f"{y:.3f}" for _, _, y, _ in origins}))),
    ]
    return (f"The outline of the top's final layout, sign-off run {top_run}, with the tile of run "
            f"{tile_run}, is listed below.\n\n" + simple_table(("Figure", "Value"), rows) + "\n")


def pins_text(top, top_run):
    rows = signal_pins(top)
    table = pin_groups(rows, top["path"])
    body = [(label, edge, layer, f"{low:.3f}", f"{high:.3f}", count, wrap(ports))
            for label, edge, layer, low, high, count, ports in table]
    header = ("Group", "Edge", "Layer", "From (um)", "To (um)", "Pins", "Ports")
    return rows, (f"The signal pins of the top's final layout, sign-off run {top_run}, are listed below by "
                  f"interface.  Offsets are pin centres along the edge from the outline's lower-left corner.  "
                  f"All {len(rows):,} signal pins are {pin_size(rows)}.\n\n" + simple_table(header, body) + "\n")


def pin_size(rows):
    sizes = sorted({(round(row["width"], 3), round(row["depth"], 3)) for row in rows})
    return " or ".join(f"{width:.3f} um wide and {depth:.3f} um deep" for width, depth in sizes)


def supply_text(top, top_run):
    summary = supply_pins(top)
    rows = []
    for (net, layer, touched, width), centres in sorted(summary.items(), key=lambda item: (
            item[0][0], -int(item[0][1][1:]), item[0][2])):
        where = "whole height" if set(touched) >= {"south", "north"} else \
                "whole width" if set(touched) >= {"west", "east"} else \
                " and ".join(touched) + " edge" if touched else "inside"
        rows.append((net, layer, where, f"{width:.3f}", len(centres), f"{min(centres):.3f}", f"{max(centres):.3f}"))
    header = ("Net", "Layer", "Extent", "Width (um)", "Count", "First (um)", "Last (um)")
    return (f"The supply pins of the same layout, sign-off run {top_run}, are listed below.  Width is "
            f"taken across a strap and along the edge for a shape at one edge.  First and last are the "
            f"centre lines of the first and last shape, x on the south and north edges and for upright "
            f"straps, y otherwise.\n\n"
            + simple_table(header, rows) + "\n")


def layers_text(top, tile, top_run, tile_run):
    layers = sorted(set(top["signal_um"]) | set(tile["signal_um"]) | set(top["supply"]) | set(tile["supply"]),
                    key=lambda name: int(name[1:]))

    def supply(found):
        if not found:
            return "none"
        parts = []
        for kind in ("rails", "straps"):
            if found.get(kind):
                parts.append(f"{kind} {'/'.join(f'{w:.3f}' for w in sorted(found[kind]))}")
        if not parts and found.get("vias"):
            parts.append("vias")
        return ", ".join(parts)

    rows = []
    for layer in layers:
        rows.append((layer, f"{top['signal_um'].get(layer, 0.0):,.0f}", supply(top["supply"].get(layer)),
                     f"{tile['signal_um'].get(layer, 0.0):,.0f}", supply(tile["supply"].get(layer))))
    header = ("Layer", "Top signals (um)", "Top supply (um)", "Tile signals (um)", "Tile supply (um)")
    return (f"The wiring on each layer of the final layouts, top of run {top_run} and tile of run "
            f"{tile_run}, is listed below.  Signal figures are routed wire length without vias, and "
            f"supply figures the widths of the rails and straps.\n\n" + simple_table(header, rows) + "\n")


def bumps_text(def_file, signoff_dir, top_run):
    """Bump array of the grid, with the feed points inside each pad, checked
    against the number of points that the run's drop analysis fed."""
    die, straps = top_bumps.read_def(def_file)
    points, missing = top_bumps.feed_points(die, straps)
    if missing:
        raise DefError("; ".join(missing))
    notes = " ".join(report(signoff_dir).get("checks", {}).get("ir", {}).get("notes", []))
    for net in ("VDD", "VSS"):
        fed = re.search(rf"{net} at the (\d+) points", notes)
        if not fed or int(fed.group(1)) != len(points[net]):
            raise DefError(f"{def_file} gives {len(points[net])} {net} feed points, "
                           f"the drop analysis of {signoff_dir} {fed.group(1) if fed else 'names none'}")
    half = top_bumps.PAD_UM / 2
    cells, totals = {}, {"VDD": 0, "VSS": 0}
    for i, j, x, y, net in top_bumps.bumps(die):
        count = sum(1 for px, py in points[net] if abs(px - x) <= half and abs(py - y) <= half)
        cells[(i, j)] = f"{net} {count}"
        totals[net] += 1
    columns = sorted({i for i, _ in cells})
    rows = [(f"{j * top_bumps.PITCH_UM:.0f}", *(cells[(i, j)] for i in columns))
            for j in sorted({j for _, j in cells}, reverse=True)]
    header = ("y (um)", *(f"x {i * top_bumps.PITCH_UM:.0f}" for i in columns))
    return (f"The bump array that the top's grid assumes on the final layout, sign-off run {top_run}, is "
            f"listed below, north row first, with x and y in um from the outline's lower-left corner.  "
            f"Each cell gives the bump's net and the number of M9 feed "
            f"points of that net inside its {top_bumps.PAD_UM:.0f} um pad.  The {totals['VDD']} VDD bumps "
            f"hold {len(points['VDD'])} feed points and the {totals['VSS']} VSS bumps {len(points['VSS'])}, "
            f"the points at which the run's drop analysis held the supplies ideal.\n\n"
            + simple_table(header, rows) + "\n")


def write_csv(path, rows, source):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pin_table.py from {source}.  Do not edit.\n")
        writer = csv.writer(stream)
        writer.writerow(("port", "direction", "edge", "layer", "offset_um", "x_um", "y_um", "width_um", "depth_um"))
        for row in rows:
            writer.writerow((row["port"], row["direction"], row["edge"], row["layer"], f"{row['offset']:.3f}",
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['depth']:.3f}"))
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--tile-def", required=True, type=Path)
    parser.add_argument("--top-signoff", required=True, type=Path, help="sign-off folder of the top's run")
    parser.add_argument("--tile-signoff", required=True, type=Path, help="sign-off folder of the tile's run")
    parser.add_argument("--tile-master", default="trf_tile")
    parser.add_argument("--out", required=True, type=Path, help="folder of the generated tables")
    options = parser.parse_args()

    try:
        top_run = layout_run("trf_top", options.top_signoff, options.top_def)
        tile_run = layout_run("trf_tile", options.tile_signoff, options.tile_def)
        top = read_def(options.top_def)
        tile = read_def(options.tile_def)
        sources = [str(options.top_def), str(options.tile_def)]
        outline = outline_text(top, tile, options.tile_master, top_run, tile_run)
        rows, pins = pins_text(top, top_run)
        supply = supply_text(top, top_run)
        layers = layers_text(top, tile, top_run, tile_run)
        bumps = bumps_text(options.top_def, options.top_signoff, top_run)
    except (DefError, RunError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    write(options.out / "outline.rst", banner("pin_table.py", sources) + outline)
    write(options.out / "pins.rst", banner("pin_table.py", sources[:1]) + pins)
    write(options.out / "supply_pins.rst", banner("pin_table.py", sources[:1]) + supply)
    write(options.out / "layers.rst", banner("pin_table.py", sources) + layers)
    write(options.out / "bumps.rst", banner("pin_table.py", sources[:1]) + bumps)
    write_csv(options.out / "trf_top_pins.csv", rows, sources[0])
    print(f"PASS  {len(rows)} signal pins of {top_run}, tile of {tile_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
