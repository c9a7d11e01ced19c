# =============================================================================
# gds_merge.py
# Streams a routed DEF to GDS with cell layouts
# =============================================================================

import os
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
technology_file = os.environ["GDS_TECHNOLOGY"]
lef_files = os.environ["GDS_LEFS"].split()
layout_files = os.environ["GDS_LAYOUTS"].split()

# Macros that have no layout of their own stay as empty cells, and sign-off
# takes them as black boxes by their abstract.
empty_allowed = os.environ.get("GDS_EMPTY_ALLOWED", "").split()

# -----------------------------------------------------------------------------
# DEF with the layer map of the platform
# -----------------------------------------------------------------------------

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Paths are given whole, because the reader would take relative LEF paths
# from the DEF's folder and lose the vias without an error.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# A partition's stream holds copies of the kit's cells, so each layout read
# replaces a cell of the same name rather than adding to it.

merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files:
    layout.read(path, merge_options)

# -----------------------------------------------------------------------------
# Check and write
# -----------------------------------------------------------------------------

top = layout.cell(design)
if top is None:
    sys.exit(f"gds_merge: no top cell {design} in {def_file}")

empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in empty_allowed):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Cells that the design does not use are left out of the stream.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"gds_merge: {design} written to {out_file} with {len(top.called_cells())} cells")
