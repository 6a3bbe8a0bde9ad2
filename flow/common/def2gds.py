# ====================================================================
# def2gds.py   KLayout merge of a routed DEF with cell GDS
# ====================================================================

# The DEF, GDS and technology files come in as -rd variables, and the
# LEF and cell GDS lists from the environment.

import os
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, so the
    # whole list is given here with full paths to keep the vias.
    options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
    options.lefdef_config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell views from the kit's GDS replace the LEF abstracts
    for gds in os.environ["GDS_FILES"].split():
        layout.read(gds)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name != top.name:
            missing.append(cell.name)
    if missing:
        sys.exit("def2gds: no GDS for " + ", ".join(sorted(missing)[:20]))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # Date fields are written as zero, so that two builds of one layout
    # give the same bytes
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"def2gds: wrote {gds_file} with top cell {top.name}")


main()
