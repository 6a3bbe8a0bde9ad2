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

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import banner, simple_table, write  # noqa: E402
from signoff_run import RunError, layout_run, report  # noqa: E402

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


# --------------------------------------------------------------------
# Tables for the integration notes
# --------------------------------------------------------------------

def drop_cells(value, supply):
    return f"{value:.3f}", f"{10 * value * supply:.2f}"


def drop_table(results, options, tile_run, top_run):
    scale, supply = options.scale, options.supply
    levels = []
    for level in ("tile", "top"):
        for rail, figures in results:
            drop = figures[level]
            levels.append((level, rail, *drop_cells(drop, supply), *drop_cells(scale * drop, supply)))
    header = ("Level", "Rail", "Peak (%)", "Peak (mV)", f"x {scale:g} (%)", f"x {scale:g} (mV)")
    text = (f"The worst static drop of each level at the peak-load power, from the sign-off runs {tile_run} "
            f"and {top_run}, is listed below with the same drop at "
            f"{scale:g} times the peak-load power.  Static drop in a resistive grid is linear in the load "
            f"currents, so every node's drop at {scale:g} times the load is {scale:g} times its drop in "
            f"sign-off.\n\n" + simple_table(header, levels) + "\n\n")

    sums = []
    for rail, figures in results:
        block = scale * max(figures["tile"] + figures["top_at_tiles"], figures["top"])
        sums.append((rail, f"{scale * figures['tile']:.3f}", f"{scale * figures['top_at_tiles']:.3f}",
                     f"{scale * (figures['tile'] + figures['top_at_tiles']):.3f}", f"{scale * figures['top']:.3f}",
                     f"{block:.3f}", f"{options.limit - block:.3f}"))
    header = ("Rail", "Tile grid", "Top at tile pins", "Sum at tile cells", "Top worst", "Block", "Left")
    text += (f"The drops of both levels at {scale:g} times the peak-load power add up as listed below, in % of "
             f"{supply:g} V.  The block's drop is the larger of the sum at the tiles' cells and the top's "
             f"worst point, and the rest of the {options.limit:g}% limit is left for the package, the bumps and "
             f"the chip.\n\n" + simple_table(header, sums) + "\n")
    return text


def power_figures(folder):
    """Power in mW and the run, mode and corner it was taken at."""
    data = report(folder)
    power = data.get("figures", {}).get("power_mw")
    items = {item["name"]: item.get("text", "") for item in data.get("checks", {}).get("power", {}).get("items", [])}
    match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", items.get("total", ""))
    if power is None or not match:
        raise Missing(f"{folder}/report.json has no power figure with its run, mode and corner")
    return float(power), match.groups()


def current_table(options, tile_run, top_run):
    rows = []
    conditions = set()
    for level, folder, run in (("trf_tile", options.tile, tile_run), ("trf_top", options.top, top_run)):
        power, condition = power_figures(folder)
        conditions.add(condition)
        current = power / options.supply
        rows.append((level, run, f"{power:.2f}", f"{current:.2f}", f"{options.scale * current:.2f}"))
    if len(conditions) != 1:
        raise Missing(f"the levels' power was taken under different conditions: {sorted(conditions)}")
    workload, mode, corner = conditions.pop()
    header = ("Level", "Run", "Power (mW)", "Current (mA)", f"x {options.scale:g} (mA)")
    return (f"The power at the peak-load workload ({workload}, mode {mode}, corner {corner}) and the current "
            f"that each rail carries at that power and at {options.scale:g} times it, at {options.supply:g} V, "
            f"are listed below.  The top's figure holds its eight tiles.\n\n" + simple_table(header, rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, type=Path, help="sign-off folder of the tile")
    parser.add_argument("--top", required=True, type=Path, help="sign-off folder of the top")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the measured peak load")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in %% of the supply")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V at the analysed corner")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--table", type=Path, help="write the drop tables of the integration notes here")
    parser.add_argument("--current-table", type=Path, help="write the supply current table here")
    options = parser.parse_args()

    print(f"Static IR drop at {options.scale:g} times the peak-load power, "
          f"limit {options.limit:g} % a rail, supply {options.supply:g} V\n")
    failures = []
    results = []
    rails = [(rail, options.supply) for rail in options.power] + [(rail, 0.0) for rail in options.ground]
    for rail, nominal in rails:
        print(f"Rail {rail}")
        try:
            tile, _, tile_source = level_drop(options.tile, rail, nominal, options.supply)
            top, top_at_tiles, top_source = level_drop(options.top, rail, nominal, options.supply, at_tiles=True)
        except (Missing, OSError, ValueError, TypeError, KeyError) as error:
            print(f"  missing: {error}\n")
            failures.append(f"{rail}: a drop figure is missing")
            continue

        if top_at_tiles is None:
            top_term, top_label = top, "top, worst drop (no tile pins read)"
        else:
            top_term, top_label = top_at_tiles, "top, at the tile pins"
        # Static drop with ideal supplies is linear in the load currents, so
        # the drop at k times the load is k times the measured one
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
        if top_at_tiles is not None:
            results.append((rail, {"tile": tile, "top": top, "top_at_tiles": top_at_tiles}))

    if (options.table or options.current_table) and not failures:
        try:
            tile_run = layout_run("trf_tile", options.tile)
            top_run = layout_run("trf_top", options.top)
            folders = (options.tile, options.top)
            files = [folder / "ir" / f"{rail}.voltage.csv" for folder in folders for rail, _ in rails]
            if len(results) != len(rails) or not all(path.is_file() for path in files):
                raise Missing("the tables need each rail's voltage files, with the tile pins in the top's")
            if options.table:
                text = drop_table(results, options, tile_run, top_run)
                sources = [str(folder / "ir") for folder in folders]
                write(options.table, banner("hier_ir_total.py", sources) + text)
            if options.current_table:
                text = current_table(options, tile_run, top_run)
                sources = [str(options.tile / "report.json"), str(options.top / "report.json")]
                write(options.current_table, banner("hier_ir_total.py", sources) + text)
        except (Missing, RunError, OSError, ValueError) as error:
            failures.append(f"tables not written: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  every rail within {options.limit:g} % at {options.scale:g} times the peak load")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
