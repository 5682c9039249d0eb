# ============================================================================
# gds.py : top GDS streamed from the DEF with cell layouts merged
# ============================================================================

# Run as: klayout -zz -r gds.py -rd tech_file=LYT -rd lef_files="..."
#         -rd def_file=DEF -rd gds_files="..." -rd empty_cells=REGEX
#         -rd out_file=GDS
# Every path is absolute, because the technology's LEF paths would
# otherwise count from the DEF's folder.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells that stand for LEF macros; via cells come from the DEF itself.
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
used_names = {layout.cell(index).name for index in top.called_cells()} & macros

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------

provided = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    provided |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# Macros without a layout (the SRAMs) stay as empty cells of their name.
# Every other cell must have its layout.
allowed = re.compile(empty_cells) if empty_cells else None
missing = []
for name in sorted(used_names - provided):
    if allowed and allowed.fullmatch(name):
        layout.cell(name).clear()
    else:
        missing.append(name)
if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped.
top = layout.cell(top.name)
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in keep:
        layout.delete_cell(index)

layout.write(out_file)
print(f"gds: wrote {out_file}, {len(keep) - 1} cells below {top.name}")
