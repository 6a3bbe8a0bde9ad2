#!/usr/bin/env python3
# ====================================================================
# hier_ir_total.py   Summed IR drop of both levels at 1.25 times peak
# ====================================================================
"""Static IR drop of both levels, summed and scaled to a higher load."""

import argparse
import csv
import json
import re
import sys
import time
from pathlib import Path

TILE_INSTANCE = re.compile(r"^g_tile\[\d+\]\.u_tile$")


class Missing(Exception):
    pass


def dated(path):
    return f"{path} ({time.strftime('%Y-%m-%d %H:%M', time.gmtime(path.stat().st_mtime))} UTC)"


def voltage_rows(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Voltage" not in rows[0]:
        raise Missing(f"{path} holds no voltages")
    return [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in rows]


def report_drop(folder, rail):
    """Drop of one rail in % from report.json: the rail's item, else the
    level's worst figure, which covers every rail."""
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"neither {folder}/ir/{rail}.voltage.csv nor {path} exists")
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir", {})
    for item in ir.get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
            if not match:
                raise Missing(f"{path}: drop/{rail} has no figure ({item.get('text', '')})")
            return float(match.group(1)), f"item drop/{rail} of {dated(path)}"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        why = next((item.get("text", "") for item in ir.get("items", []) if item.get("status") != "pass"), "")
        raise Missing(f"{path} has no ir_drop_pct and no item drop/{rail}" + (f" (ir: {why[:160]})" if why else ""))
    value = figure["value"] if isinstance(figure, dict) else figure
    return float(value), f"figure ir_drop_pct, worst rail, of {dated(path)}"


def level_drop(folder, rail, nominal, supply, at_tiles=False):
    """(worst drop %, drop at the tile pins % or None, source), from the
    rail's voltage file where it is there, else from report.json."""
    voltages = folder / "ir" / f"{rail}.voltage.csv"
    if voltages.is_file():
        rows = voltage_rows(voltages)
        drops = [(abs(volts - nominal), instance) for instance, volts in rows]
        worst = 100.0 * max(drops)[0] / supply
        tiles = [drop for drop, instance in drops if TILE_INSTANCE.match(instance)]
        tile_pins = 100.0 * max(tiles) / supply if at_tiles and tiles else None
        return worst, tile_pins, dated(voltages)
    worst, source = report_drop(folder, rail)
    return worst, None, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, type=Path, help="sign-off folder of the tile")
    parser.add_argument("--top", required=True, type=Path, help="sign-off folder of the top")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the measured peak load")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in %% of the supply")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V at the analysed corner")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    options = parser.parse_args()

    print(f"Static IR drop at {options.scale:g} times the peak-load power, "
          f"limit {options.limit:g} % a rail, supply {options.supply:g} V\n")
    failures = []
    rails = [(rail, options.supply) for rail in options.power] + [(rail, 0.0) for rail in options.ground]
    for rail, nominal in rails:
        print(f"Rail {rail}")
        try:
            tile, _, tile_source = level_drop(options.tile, rail, nominal, options.supply)
            top, top_at_tiles, top_source = level_drop(options.top, rail, nominal, options.supply, at_tiles=True)
        except (Missing, OSError, ValueError) as error:
            print(f"  missing: {error}\n")
            failures.append(f"{rail}: a drop figure is missing")
            continue

        if top_at_tiles is None:
            top_term, top_label = top, "top, worst drop (no tile pins read)"
        else:
            top_term, top_label = top_at_tiles, "top, at the tile pins"
        at_tiles = options.scale * (tile + top_term)
        at_top = options.scale * top

        print(f"  {'tile, own grid':<38} {tile:6.3f} %   {tile_source}")
        print(f"  {top_label:<38} {top_term:6.3f} %   {top_source}")
        if top_at_tiles is not None:
            print(f"  {'top, worst anywhere':<38} {top:6.3f} %")
        print(f"  {'sum at the tile cells, measured':<38} {tile + top_term:6.3f} %")
        print(f"  {f'sum at the tile cells, x {options.scale:g}':<38} {at_tiles:6.3f} %")
        print(f"  {f'top, worst anywhere, x {options.scale:g}':<38} {at_top:6.3f} %\n")
        worst = max(at_tiles, at_top)
        if worst > options.limit:
            failures.append(f"{rail}: {worst:.3f} % over {options.limit:g} %")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  every rail within {options.limit:g} % at {options.scale:g} times the peak load")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
