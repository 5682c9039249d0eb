# ============================================================================
# stream_gds.py : tile GDS from the final DEF and the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r stream_gds.py -rd def_file=... -rd gds_file=...
#   -rd tech_file=LYT -rd lef_files="TECH CELLS..." -rd cell_gds="GDS..."

import sys

import klayout.db as db


def fail(message):
    sys.stderr.write(f"stream_gds: {message}\n")
    sys.exit(1)


lef_files = lef_files.split()
cell_gds  = cell_gds.split()

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

# The kit's technology file names its LEF relative to the DEF's folder, which
# loses every via of a DEF streamed from elsewhere with only a warning. The
# LEF list is therefore given here in full, with absolute paths.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top = layout.top_cells()
if len(top) != 1:
    fail(f"{len(top)} top cells, want one")
top = top[0]

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

# The router's vias are cells of their own, so every via layer from V1 to V5
# must carry shapes somewhere below the top cell.
missing = []
for name in ["V1", "V2", "V3", "V4", "V5"]:
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if all(top.begin_shapes_rec(index).at_end() for index in found):
        missing.append(name)
if missing:
    fail(f"no routed vias on {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(gds_file)
print(f"stream_gds: {top.name} with {len(list(layout.each_cell())) - 1} cell layouts to {gds_file}")
