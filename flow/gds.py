# ==============================================================================
# gds.py - GDS of the routed layout with the kit's cells
# ==============================================================================

# Run in KLayout: klayout -zz -rd def_file=FILE -rd gds=FILE -rd lyt=FILE
#   -rd lefs="A B ..." -rd cell_gds="A B ..." -r flow/gds.py

import sys

import klayout.db as db


def names(text):
    return [item for item in text.split() if item]


# ------------------------------------------------------------------------------
# Reader set from the platform's technology
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to a folder of its own, so every LEF
# is given here by its full path.
lefdef.read_lef_with_def = False
lefdef.lef_files = names(lefs)

# Standard cells come from the kit's GDS. The SRAMs have none and keep their
# LEF pins as their only shapes.
lefdef.macro_layout_files = names(cell_gds)
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

# ------------------------------------------------------------------------------
# Merge and write
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds.py: expected one top cell, found {[cell.name for cell in top]}")

empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith("fake")
]
if empty:
    sys.exit(f"gds.py: cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds)
print(f"gds.py: wrote {gds}, top cell {top[0].name}, {layout.cells()} cells")
