# ====================================================================
# gds_merge.py   KLayout merge of the top with cell and tile GDS
# ====================================================================

# The DEF, GDS and technology files come in as -rd variables, the LEF
# and GDS lists from the environment.  Each cell view is read once, so
# that the tile's own copies of the standard cells add no second set of
# shapes.

import os
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, so
    # the whole list is given with full paths to keep the vias.
    options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
    options.lefdef_config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Placeholders of the DEF are ghost cells, which a GDS fills; a cell
    # that some earlier GDS has filled is kept as it is.
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for gds in os.environ["TILE_GDS"].split() + os.environ["GDS_FILES"].split():
        layout.read(gds, gds_options)

    missing = sorted(cell.name for cell in layout.each_cell()
                     if cell.cell_index() != top.cell_index() and cell.is_empty())
    if missing:
        sys.exit("gds_merge: no GDS for " + ", ".join(missing[:20]))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # Date fields are written as zero, so that two builds of one layout
    # give the same bytes
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"gds_merge: wrote {gds_file} with top cell {top.name}, {layout.cells()} cells")


main()
