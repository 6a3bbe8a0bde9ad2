#!/usr/bin/env python3
# ====================================================================
# clock_table.py   Clock insertion delay tables for the integration notes
# ====================================================================
"""Tables of the top's clock insertion delay and port clock arrival for
the integration notes."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import banner, simple_table, write  # noqa: E402
from signoff_run import RunError, layout_run, report, sha256  # noqa: E402

ROW = re.compile(r"^(top registers|g_tile\[\d+\]\.u_tile registers|all registers, flat)\s+(\d+)"
                 r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", re.M)
INPUT = re.compile(r"^(?:top|tile| ) +(\S+) \(\d{4}-\d\d-\d\d \d\d:\d\d UTC\)$", re.M)
TILES = 8


class ReportError(Exception):
    pass


def read_report(path, corner, expected):
    """Rows of one top clock report, after checking its corner and that
    its inputs are copies of the given netlists and parasitics."""
    if not path.is_file():
        raise ReportError(f"no clock report {path}")
    text = path.read_text()
    if not text.startswith(f"Clock insertion delay and skew of trf_top, corner {corner} (ps)"):
        raise ReportError(f"{path} is no report of trf_top at corner {corner}")
    named = INPUT.findall(text)
    if len(named) != len(expected):
        raise ReportError(f"{path}: names {len(named)} inputs, expected {len(expected)}")
    for used, source in zip(named, expected):
        if not Path(used).is_file():
            raise ReportError(f"{path}: input {used} is gone, so the report cannot be tied to a layout")
        if sha256(used) != sha256(source):
            raise ReportError(f"{path}: {used} differs from {source}")
    rows = {}
    for name, count, low, mean, high, skew, ocv in ROW.findall(text):
        rows[name] = {"count": int(count), "min": float(low), "mean": float(mean), "max": float(high),
                      "skew": float(skew), "ocv": float(ocv)}
    tiles = [name for name in rows if name.startswith("g_tile")]
    if "top registers" not in rows or "all registers, flat" not in rows or len(tiles) != TILES:
        raise ReportError(f"{path}: expected the top's registers, {TILES} tiles and the flat row")
    return rows


def tile_summary(rows):
    tiles = [value for name, value in rows.items() if name.startswith("g_tile")]
    count = sum(tile["count"] for tile in tiles)
    low, high = min(tile["min"] for tile in tiles), max(tile["max"] for tile in tiles)
    return {"count": count, "min": low, "max": high, "skew": high - low,
            "mean": sum(tile["mean"] * tile["count"] for tile in tiles) / count,
            "ocv": None, "inside": max(tile["skew"] for tile in tiles)}


def insertion_text(reports, label):
    body = []
    for corner, rows in reports:
        tiles = tile_summary(rows)
        for sinks, values in (("Top registers", rows["top registers"]), ("Tile registers", tiles),
                              ("All registers", rows["all registers, flat"])):
            ocv = "" if values["ocv"] is None else f"{values['ocv']:.1f}"
            body.append((corner, sinks, f"{values['count']:,}", f"{values['min']:.1f}", f"{values['mean']:.1f}",
                         f"{values['max']:.1f}", f"{values['skew']:.1f}", ocv))
    inside = ", ".join(f"{tile_summary(rows)['inside']:.1f} ps at {corner}" for corner, rows in reports)
    header = ("Corner", "Sinks", "Count", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)", "With OCV (ps)")
    return (f"The clock insertion delay from the ``clk`` pin to the registers' clock pins, mode ``func``, "
            f"is listed below, from make hier-clock on {label}.  Figures are late arrivals with the 5% "
            f"derate, and include the BUFx4 that drives the pin.  Skew is the spread of the late arrivals, "
            f"and with OCV the spread from the earliest early arrival to the latest late one, which the "
            f"report gives for each tile alone.  The skew within one tile is {inside}.\n\n"
            + simple_table(header, body) + "\n")


def port_text(data, label, corners):
    figures = data.get("figures", {})
    items = {item["name"]: item.get("text", "") for item in data.get("checks", {}).get("clocks", {}).get("items", [])}
    body = []
    for mode in ("func", "shift"):
        for corner in corners:
            arrival = figures.get(f"clock_arrival_clk_{mode}_{corner}_ns")
            skew = re.match(r"\s*([\d.eE+-]+) ns", items.get(f"port_skew/{mode}/{corner}/clk", ""))
            if arrival is None or skew is None:
                raise ReportError(f"sign-off report of {label} has no clock arrival or port skew for {mode} {corner}")
            body.append((mode, corner, f"{1000 * float(arrival):.1f}", f"{1000 * float(skew.group(1)):.1f}"))
    slew = figures.get("clock_slew_ps")
    if slew is None:
        raise ReportError(f"sign-off report of {label} has no clock slew")
    header = ("Mode", "Corner", "Mean arrival (ps)", "Port registers from it (ps)")
    return (f"The port budgets count from the mean clock arrival at the top's own registers, taken midway "
            f"between the early and the late arrival.  That mean and the largest distance of a register on "
            f"a port path from it are listed below, from the sign-off run {label}.  The slew at the "
            f"registers' clock pins is at most {float(slew):.1f} ps at TT.\n\n" + simple_table(header, body) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-dir", required=True, type=Path, help="output folder of make hier-clock")
    parser.add_argument("--top-dir", required=True, type=Path, help="the top's layout folder")
    parser.add_argument("--tile-dir", required=True, type=Path, help="the tile's layout folder")
    parser.add_argument("--top-signoff", required=True, type=Path)
    parser.add_argument("--tile-signoff", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True, type=Path, help="folder of the generated tables")
    options = parser.parse_args()

    expected = [options.top_dir / "trf_top.v", options.top_dir / "trf_top.spef",
                options.tile_dir / "trf_tile.v", options.tile_dir / "trf_tile.spef"]
    try:
        top_run = layout_run("trf_top", options.top_signoff, options.top_dir / "9_final.def")
        tile_run = layout_run("trf_tile", options.tile_signoff, options.tile_dir / "9_final.def")
        reports = [(corner, read_report(options.clock_dir / f"top_{corner}.rpt", corner, expected))
                   for corner in options.corners]
        insertion = insertion_text(reports, f"the layouts of {top_run} and {tile_run}")
        ports = port_text(report(options.top_signoff), top_run, options.corners)
    except (ReportError, RunError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    sources = [str(options.clock_dir / f"top_{corner}.rpt") for corner in options.corners]
    write(options.out / "clock_insertion.rst", banner("clock_table.py", sources) + insertion)
    write(options.out / "clock_ports.rst", banner("clock_table.py", [str(options.top_signoff / "report.json")]) + ports)
    print(f"PASS  clock tables of {top_run}, tile of {tile_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
