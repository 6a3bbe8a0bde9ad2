#!/usr/bin/env python3
# ====================================================================
# grade_config_check.py   The grade that each sign-off configuration's
#                         modes name
# ====================================================================
"""Checks that every mode of a sign-off configuration sets TRF_GRADE to
the grade given, so that its runs time that grade's period whatever the
shell exports (the constraints read TRF_GRADE).

    grade_config_check.py GRADE CONFIG [CONFIG ...]

Fails on a file that cannot be read or parsed, a configuration without
modes, and a mode whose vars lack TRF_GRADE or set another grade.
"""

import sys
import tomllib


def check(grade, path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"{path}: cannot read: {error}"]
    modes = config.get("mode")
    if not isinstance(modes, list) or not modes:
        return [f"{path}: no [[mode]] entries"]
    faults = []
    for mode in modes:
        name = mode.get("name", "?")
        value = mode.get("vars", {}).get("TRF_GRADE")
        if value is None:
            faults.append(f"{path}: mode {name} sets no TRF_GRADE")
        elif value != grade:
            faults.append(f"{path}: mode {name} sets TRF_GRADE = {value!r}, not {grade!r}")
    return faults


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    grade = sys.argv[1]
    faults = []
    for path in sys.argv[2:]:
        found = check(grade, path)
        faults += found
        if not found:
            print(f"PASS  {path}: every mode sets TRF_GRADE = {grade!r}")
    for fault in faults:
        print(f"FAIL  {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
