#!/usr/bin/env python3
# ============================================================================
# drc_windows_cases.py : small die, window clips and changed regions
# ============================================================================

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)

# A 30 x 20 um die, so 3 x 2 windows of 10 um
with open(os.path.join(folder, "die.def"), "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                 "DIEAREA ( 0 0 ) ( 30000 20000 ) ;\nEND DESIGN\n")

# Clips of windows (0, 0) and (2, 1): an M5 stripe across each, and M2 and
# M4 wires that run over the whole die, as a whole-shape clip holds them
for index, (column, row) in enumerate([(0, 0), (2, 1)]):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    x0, y0 = column * 10.0, row * 10.0
    top.shapes(layout.layer(50, 0)).insert(db.DBox(x0 + 2, 0, x0 + 8, 20))
    top.shapes(layout.layer(60, 0)).insert(db.DBox(0, y0 + 3, 30, y0 + 7))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(x0 + 1, y0 + 1, x0 + 9, y0 + 9))
    layout.write(os.path.join(folder, "drc", f"window{index}.gds"))

# Changed regions: two in drawn windows, and a third in window (1, 0)
rows = [("M2 drawing", 3.0, 3.0, 4.0, 3.1), ("V1 drawing", 25.0, 15.0, 25.1, 15.1)]
with open(os.path.join(folder, "covered.csv"), "w") as handle:
    handle.write("layer,gds,class,kind,x1_um,y1_um,x2_um,y2_um,area_um2\n")
    for layer, x1, y1, x2, y2 in rows:
        handle.write(f"{layer},0/0,metal,shape,{x1},{y1},{x2},{y2},0.1\n")
with open(os.path.join(folder, "uncovered.csv"), "w") as handle:
    handle.write("layer,gds,class,kind,x1_um,y1_um,x2_um,y2_um,area_um2\n")
    for layer, x1, y1, x2, y2 in rows + [("M3 drawing", 14.0, 2.0, 15.0, 2.1)]:
        handle.write(f"{layer},0/0,metal,shape,{x1},{y1},{x2},{y2},0.1\n")
