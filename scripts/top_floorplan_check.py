#!/usr/bin/env python3
# ======================================================================
# top_floorplan_check.py   Top floorplan held to its targets
# ======================================================================
"""Check a placed or routed top DEF against the floorplan targets:
outline and bump rows, the tile row and its channels, pin sides by
interface, operand registers above their own tile and no signal wire
above M7.  Exits 1 on any failure.

  top_floorplan_check.py TOP.def TILE.lef
"""

import re
import sys

BUMP_PITCH_UM = 50.0
MAX_HEIGHT_UM = 150.0
BUMP_ROWS = 3
ASPECT_RANGE = (3.0, 4.0)
MAX_CHANNEL_UM = 10.0
MIN_SOUTH_BAND_UM = 17.0
CENTRE_SPAN_UM = 15.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), float(place.group(1)) / units,
                                          float(place.group(2)) / units, place.group(3))

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        if place and "+ USE SIGNAL" in block or place and "USE" not in block:
            pins[name] = (float(place.group(1)) / units, float(place.group(2)) / units,
                          layer.group(1) if layer else "")

    nets = {}
    routed_layers = set()
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
    return die, components, pins, nets, routed_layers


def unescape(name):
    return name.replace("\\", "")


def main(def_path, lef_path):
    check = Check()
    die, components, pins, nets, routed_layers = read_def(def_path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read())
    tile_width, tile_height = float(size.group(1)), float(size.group(2))
    width, height = die[2] - die[0], die[3] - die[1]
    centre = die[0] + width / 2

    # Outline and bumps
    check.expect(height < MAX_HEIGHT_UM, f"die height {height:.3f} um under {MAX_HEIGHT_UM:.0f} um")
    rows = int(height // BUMP_PITCH_UM) + 1
    check.expect(rows == BUMP_ROWS, f"{rows} bump rows at y = 0, 50, 100 um")
    aspect = width / height
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"aspect ratio {aspect:.2f}:1 about 3.5:1")

    # Tile row
    tiles = {}
    for name, (master, x, y, orient) in components.items():
        if master == "trf_tile":
            index = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
            tiles[int(index.group(1))] = (x, y, orient)
    check.expect(sorted(tiles) == list(range(8)), f"eight tiles, found {len(tiles)}")
    if sorted(tiles) != list(range(8)):
        return 1
    check.expect(len({y for x, y, o in tiles.values()}) == 1, "tiles in one row")
    check.expect(all(o == "N" for x, y, o in tiles.values()), "tiles unrotated")
    order = [tiles[k][0] for k in range(8)]
    check.expect(order == sorted(order), "tile 0 at the west, tile 7 at the east")
    channels = [order[k + 1] - order[k] - tile_width for k in range(7)]
    check.expect(all(0 < c <= MAX_CHANNEL_UM for c in channels),
                 f"channels {min(channels):.3f} to {max(channels):.3f} um, at most {MAX_CHANNEL_UM:.0f} um")
    tile_y = tiles[0][1]
    north_band = die[3] - (tile_y + tile_height)
    check.expect(tile_y >= MIN_SOUTH_BAND_UM, f"south band {tile_y:.3f} um, at least {MIN_SOUTH_BAND_UM:.0f} um")
    check.expect(0 < north_band <= 10.0, f"north band {north_band:.3f} um")

    # Pin sides
    def side(name):
        x, y, layer = pins[name]
        return "south" if y <= die[1] + 1 else "north" if y >= die[3] - 1 else "other"

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else 0

    misplaced = []
    for name, (x, y, layer) in pins.items():
        plain = unescape(name)
        where = side(name)
        if plain.startswith("ld_"):
            good = where == "south" and x < centre
        elif plain.startswith("wb_"):
            good = where == "south" and x > centre
        elif plain in ("clk", "rst_n", "scan_en"):
            good = where == "south" and abs(x - centre) <= CENTRE_SPAN_UM
        elif plain.startswith("scan_"):
            chain = bit(plain)
            if chain >= 32:
                good = where == "south" and abs(x - centre) <= CENTRE_SPAN_UM
            else:
                low = tiles[chain // 4][0]
                good = where == "south" and low <= x <= low + tile_width
        elif plain.startswith("op_phase"):
            good = where == "north" and abs(x - centre) <= CENTRE_SPAN_UM
        elif plain.startswith("op_"):
            index = bit(plain) // 128 if "_data" in plain else bit(plain)
            low = tiles[index][0]
            good = where == "north" and low <= x <= low + tile_width
        else:
            good = where != "other"
        if not good:
            misplaced.append(plain)
    check.expect(not misplaced, f"{len(pins)} pins on their interface's edge"
                 + (f", misplaced: {' '.join(misplaced[:5])}" if misplaced else ""))

    # Operand registers above their own tile, through any hold buffers
    driven = {}
    for name, connections in nets.items():
        for component, pin in connections:
            if pin == "Y":
                driven[component] = name
    strays = []
    found = 0
    for name, connections in nets.items():
        tile_pins = [(c, p) for c, p in connections if components.get(c, ("",))[0] == "trf_tile"
                     and p.startswith("op_")]
        if not tile_pins:
            continue
        index = int(re.search(r"g_tile\\?\[(\d+)\\?\]", tile_pins[0][0]).group(1))
        low = tiles[index][0]
        reached = list(connections)
        for component, pin in reached:
            if re.match(r"(BUF|HB)", components.get(component, ("",))[0]) and pin == "A" \
                    and component in driven:
                reached.extend(nets[driven[component]])
        for component, pin in reached:
            master = components.get(component, ("",))[0]
            if master.startswith("SDFH") and pin == "D":
                found += 1
                _, x, y, _ = components[component]
                if not (y >= tile_y + tile_height and low - 1 <= x <= low + tile_width + 1):
                    strays.append(unescape(component))
    check.expect(found >= 8 * 256 and not strays,
                 f"{found} operand registers above their own tile"
                 + (f", strays: {' '.join(strays[:5])}" if strays else ""))

    # Layers
    above = sorted(routed_layers - SIGNAL_LAYERS)
    check.expect(not above, "no signal wire above M7" + (f", found on {' '.join(above)}" if above else ""))

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
