#!/usr/bin/env python3
# ====================================================================
# eco_design.py   Design description of a patched source copy
# ====================================================================

import json
import sys


def main():
    path, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as stream:
        design = json.load(stream)
    design["files"] = [f"{root}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    design["model"] = f"{root}/{design['model']}"
    for key in ("spec",):
        if key in design and design[key] == "doc/interface.rst":
            design[key] = f"{root}/{design[key]}"
    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
