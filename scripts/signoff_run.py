# ====================================================================
# signoff_run.py   Recorded sign-off run behind a level's layout
# ====================================================================
"""Name the recorded sign-off run whose report a table is built from."""

import csv
import hashlib
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ROOT / "runs" / "runs.csv"
RECORD = ROOT / "runs" / "signoff.csv"
COMPARED = ("power_mw", "setup_slack_ns", "hold_slack_ns", "die_area_um2")


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise RunError(f"no sign-off report {path}")
    data = json.loads(path.read_text())
    if data.get("verdict") != "PASS":
        raise RunError(f"{path}: verdict {data.get('verdict')}, not PASS")
    return data


def recorded_run(level, figures):
    """Last sign-off row of runs.csv for the level, once the report's
    figures equal those recorded in signoff.csv."""
    with open(RUNS) as stream:
        rows = [row for row in csv.DictReader(stream) if row["level"] == level and row["stage"] == "signoff"]
    if not rows:
        raise RunError(f"runs/runs.csv has no sign-off run of {level}")
    with open(RECORD) as stream:
        recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(stream) if row["name"] == level}
    for name in COMPARED:
        if name not in recorded or name not in figures:
            raise RunError(f"figure {name} of {level} missing from runs/signoff.csv or the report")
        value, kept = float(figures[name]), recorded[name]
        if abs(value - kept) > max(1e-6, 1e-4 * abs(kept)):
            raise RunError(f"{level}: {name} is {value:g} in the report and {kept:g} in runs/signoff.csv, "
                           "so the report is not the recorded run")
    return f"{rows[-1]['run']} ({rows[-1]['commit']})"


def layout_run(level, signoff_dir, def_file=None):
    """Label of the run, after checking that the DEF is the one it read."""
    data = report(signoff_dir)
    if def_file is not None:
        read = {key: value for key, value in data.get("inputs", {}).items() if key.endswith("/9_final.def")}
        if len(read) != 1:
            raise RunError(f"{signoff_dir}/report.json names no single final DEF")
        if sha256(def_file) != next(iter(read.values())):
            raise RunError(f"{def_file} is not the layout that the run in {signoff_dir} read")
    return recorded_run(level, data.get("figures", {}))
