#!/usr/bin/env python3
# ====================================================================
# gds_move_one.py   Copy of a stream with one cell moved
# ====================================================================

import sys

import klayout.db as db


def main():
    source, target, cell_name = sys.argv[1], sys.argv[2], sys.argv[3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith(cell_name):
            instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
            print(f"moved one {instance.cell.name} by one site")
            break
    else:
        sys.exit(f"gds_move_one: no instance of {cell_name}")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)


if __name__ == "__main__":
    main()
