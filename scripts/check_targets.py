#!/usr/bin/env python3
# ====================================================================
# check_targets.py   Floorplan and scan targets of a placed level
# ====================================================================
"""Usage: check_targets.py tile|top DEF [--utilization LOW HIGH]

Reads a placed DEF and the level's flow settings and prints one line per
target.  Exits 1 when any target is missed or cannot be judged."""

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = Path(FLOW_HOME) / "platforms/asap7/lef"

# Targets
TILE_UTILIZATION = (49.0, 55.0)
TILE_LAYERS = ("M2", "M6")
TOP_LAYERS = ("M2", "M7")
CHAIN_BALANCE = 0.10
TILE_CHAINS = 4
TOP_CHAINS = 4
CHANNEL_MAX_UM = 10.0
DIE_HEIGHT_MAX_UM = 150.0
BUMP_PITCH_UM = 50.0
BUMP_ROWS = 3
SOUTH_PORTS = ("ld_", "wb_", "clk", "rst_n", "scan_")
NORTH_PORTS = ("op_",)
SCAN_MASTER = re.compile(r"^SDF")
NOT_PLACED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures.append(name)


# DEF reading
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL  no {section} section in the DEF")
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        components[fields[1]] = (fields[2], location)

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = (int(place.group(2)) / units if place else None,
                      int(place.group(3)) / units if place else None,
                      layer.group(1) if layer else None, special)

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return die, rows, components, pins, nets


def cell_sizes():
    sizes = {}
    for lef in sorted(LEF_DIR.glob("asap7sc7p5t_*.lef")):
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
            sizes.setdefault(match.group(1), float(match.group(2)) * float(match.group(3)))
    if not sizes:
        raise SystemExit(f"FAIL  no cell LEF under {LEF_DIR}")
    return sizes


def flow_setting(level, name):
    config = ROOT / "flow" / level / ("config.mk" if level == "tile" else "config.tcl")
    text = config.read_text()
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[?:]?=\s*(\S+)", text, re.M) \
        or re.search(rf"^\s*set\s+(?:::env\()?{name}\)?\s+\"?([^\s\"]+)", text, re.M)
    return match.group(1) if match else None


# Checks
def check_layers(level, pins, allowed):
    low = flow_setting(level, "MIN_ROUTING_LAYER")
    high = flow_setting(level, "MAX_ROUTING_LAYER")
    report("routing_layers", (low, high) == allowed, f"flow setting {low} to {high}, target {allowed[0]} to {allowed[1]}")
    number = lambda layer: int(layer[1:]) if layer and layer.startswith("M") else -1
    outside = [name for name, (_, _, layer, special) in pins.items()
               if not special and not number(allowed[0]) <= number(layer) <= number(allowed[1])]
    report("pin_layers", not outside, f"{len(outside)} signal pins outside {allowed[0]} to {allowed[1]}"
           + (f", first {outside[0]}" if outside else ""))


def check_pin_sides(die, pins):
    x0, y0, x1, y1 = die
    height = y1 - y0
    wrong = []
    for name, (x, y, _, special) in pins.items():
        if special:
            continue
        if x is None:
            wrong.append(f"{name} unplaced")
        elif name.startswith(NORTH_PORTS) and y < y0 + 0.9 * height:
            wrong.append(f"{name} not north")
        elif name.startswith(SOUTH_PORTS) and y > y0 + 0.1 * height:
            wrong.append(f"{name} not south")
    report("pin_sides", not wrong, f"{len(pins)} pins read, {len(wrong)} on the wrong side"
           + (f", first {wrong[0]}" if wrong else ""))


def trace_chains(components, nets, chains):
    pin_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            pin_of[(instance, pin)] = net
    scan_in_load = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if pin == "SI":
                scan_in_load.setdefault(net, []).append(instance)

    lengths = []
    seen = set()
    for chain in range(chains):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net is not None and length <= len(components):
            if ("PIN", f"scan_out[{chain}]") in nets.get(net, []):
                ended = True
                break
            loads = scan_in_load.get(net, [])
            if len(loads) != 1 or loads[0] in seen:
                break
            seen.add(loads[0])
            length += 1
            net = pin_of.get((loads[0], "QN"))
        lengths.append(length if ended else None)
    return lengths, seen


def check_chains(components, nets, chains):
    lengths, stitched = trace_chains(components, nets, chains)
    broken = [index for index, length in enumerate(lengths) if length is None]
    report("scan_chains", not broken, f"{chains} chains, lengths {lengths}"
           + (f", broken {broken}" if broken else ""))
    if broken:
        return
    balance = (max(lengths) - min(lengths)) / max(lengths)
    report("scan_balance", balance <= CHAIN_BALANCE, f"spread {100 * balance:.1f}% of the longest, limit {100 * CHAIN_BALANCE:.0f}%")
    flops = {name for name, (master, _) in components.items() if SCAN_MASTER.match(master)}
    plain = [name for name, (master, _) in components.items() if re.match(r"^DFF", master)]
    missing = flops - stitched
    report("full_scan", not missing and not plain,
           f"{len(stitched)} of {len(flops)} scan flops stitched, {len(plain)} plain flops")


def check_utilization(components, rows, limits):
    sizes = cell_sizes()
    unknown = {master for master, _ in components.values() if master not in sizes and not NOT_PLACED_CELLS.match(master)}
    area = sum(sizes.get(master, 0.0) for master, _ in components.values() if not NOT_PLACED_CELLS.match(master))
    core = sum(width * 0.27 for _, _, width in rows)
    utilization = 100.0 * area / core
    ok = not unknown and limits[0] <= utilization <= limits[1]
    report("utilization", ok, f"{utilization:.1f}% of {core:.0f} um2 core, window {limits[0]:.0f} to {limits[1]:.0f}%"
           + (f", {len(unknown)} cells without LEF" if unknown else ""))


def check_top_floorplan(die, components):
    x0, y0, x1, y1 = die
    height = y1 - y0
    report("die_height", height < DIE_HEIGHT_MAX_UM, f"{height:.2f} um, limit under {DIE_HEIGHT_MAX_UM:.0f} um")
    rows = len([j for j in range(10) if j * BUMP_PITCH_UM <= height])
    report("bump_rows", rows == BUMP_ROWS, f"{rows} rows of bumps at {BUMP_PITCH_UM:.0f} um pitch, target {BUMP_ROWS}")

    sizes = {}
    lef = ROOT / "build/trf_tile/trf_tile.lef"
    tiles = sorted((location[0], name) for name, (master, location) in components.items()
                   if master == "trf_tile" and location)
    if len(tiles) != 8:
        report("tiles", False, f"{len(tiles)} trf_tile instances placed, 8 expected")
        return
    width = None
    for path in [lef, *Path(ROOT / "build/trf_top").glob("**/trf_tile.lef")]:
        if path.exists():
            match = re.search(r"MACRO trf_tile.*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.S)
            if match:
                width, tile_height = float(match.group(1)), float(match.group(2))
                break
    if width is None:
        report("channels", False, "no trf_tile LEF found to read the tile width")
        return
    order = [int(re.search(r"\[(\d)\]", name.replace("\\", "")).group(1)) for _, name in tiles]
    report("tile_order", order == list(range(8)), f"west to east {order}")
    channels = [tiles[k + 1][0] - tiles[k][0] - width for k in range(7)]
    report("channels", max(channels) <= CHANNEL_MAX_UM and min(channels) >= 0,
           f"{min(channels):.2f} to {max(channels):.2f} um, limit {CHANNEL_MAX_UM:.0f} um")
    tops = [components[name][1][1] + tile_height for _, name in tiles]
    report("tiles_north", all(y1 - top < 0.1 * height for top in tops),
           f"tile tops {min(tops):.2f} to {max(tops):.2f} um in a die {height:.2f} um tall")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("tile", "top"):
        raise SystemExit(__doc__)
    level, path = sys.argv[1], sys.argv[2]
    limits = TILE_UTILIZATION
    if "--utilization" in sys.argv:
        index = sys.argv.index("--utilization")
        limits = (float(sys.argv[index + 1]), float(sys.argv[index + 2]))
    die, rows, components, pins, nets = read_def(path)

    if level == "tile":
        check_utilization(components, rows, limits)
        check_layers("tile", pins, TILE_LAYERS)
        check_pin_sides(die, pins)
        check_chains(components, nets, TILE_CHAINS)
    else:
        check_top_floorplan(die, components)
        check_layers("top", pins, TOP_LAYERS)
        check_pin_sides(die, pins)
        check_chains(components, nets, TOP_CHAINS)

    print(f"{len(failures)} of the targets missed" if failures else "all targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
