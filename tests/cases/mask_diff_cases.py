#!/usr/bin/env python3
# ============================================================================
# mask_diff_cases.py : small GDS cases for the mask XOR
# ============================================================================

import os
import sys

import klayout.db as db

BOUNDARY = (100, 0)
FIN      = (2, 0)
GATE     = (7, 0)
ACTIVE   = (11, 0)
NSELECT  = (12, 0)
PSELECT  = (13, 0)
V0       = (18, 0)
M1       = (19, 0)
M1_PIN   = (19, 251)
M2       = (20, 0)
M2_PIN   = (20, 251)
V1       = (21, 0)
V2       = (25, 0)
M3       = (30, 0)
UNKNOWN  = (63, 0)

DBU = 0.00025


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def label(layout, cell, layer, text, x, y):
    cell.shapes(layout.layer(*layer)).insert(db.DText(text, x, y))


# ----------------------------------------------------------------------------
# Inverter-like cell
# ----------------------------------------------------------------------------

def make_cell(layout):
    cell = layout.create_cell("INVx1_CASE")
    box(layout, cell, BOUNDARY, 0.0, 0.0, 0.216, 0.270)
    box(layout, cell, NSELECT, 0.0, 0.0, 0.216, 0.135)
    box(layout, cell, PSELECT, 0.0, 0.135, 0.216, 0.270)
    for row in range(10):
        y = 0.010 + 0.027 * row
        box(layout, cell, FIN, 0.0, y, 0.216, y + 0.007)
    box(layout, cell, ACTIVE, 0.046, 0.027, 0.170, 0.108)
    box(layout, cell, ACTIVE, 0.046, 0.162, 0.170, 0.243)
    for x in (0.017, 0.071, 0.125, 0.179):
        box(layout, cell, GATE, x, 0.004, x + 0.020, 0.266)
    box(layout, cell, V0, 0.045, 0.126, 0.063, 0.144)
    box(layout, cell, V0, 0.153, 0.126, 0.171, 0.144)
    box(layout, cell, M1, 0.018, 0.126, 0.090, 0.144)
    box(layout, cell, M1, 0.144, 0.027, 0.162, 0.243)
    box(layout, cell, M1, 0.0, -0.009, 0.216, 0.009)
    box(layout, cell, M1, 0.0, 0.261, 0.216, 0.279)
    label(layout, cell, M1_PIN, "A", 0.054, 0.135)
    label(layout, cell, M1_PIN, "Y", 0.153, 0.135)
    return cell


# ----------------------------------------------------------------------------
# Top with two cells and some routing
# ----------------------------------------------------------------------------

def make_top(name="gpe_top", second_cell_x=2.0, strap_shift=0.0, extra_via=False, unknown_layer=False,
             memory_x=3.0):
    layout = db.Layout()
    layout.dbu = DBU
    cell = make_cell(layout)
    top = layout.create_cell(name)
    for x in (1.0, second_cell_x):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 1.0)))

    # Memory without layout, as the SRAMs are streamed
    memory = layout.create_cell("SRAM_CASE")
    top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(memory_x, 0.5)))

    # M2 wire from the first output to the second input, V1 at both ends
    box(layout, top, M2, 1.144, 1.126, 2.072, 1.144)
    box(layout, top, V1, 1.144, 1.126, 1.162, 1.144)
    box(layout, top, V1, 2.054, 1.126, 2.072, 1.144)
    label(layout, top, M2_PIN, "net_a", 1.6, 1.135)

    # M3 strap with a V2 onto a second M2 wire
    box(layout, top, M2, 0.8 + strap_shift, 1.404, 2.6 + strap_shift, 1.422)
    box(layout, top, V2, 1.503, 1.404, 1.521, 1.422)
    box(layout, top, M3, 1.503, 0.8, 1.521, 1.8)

    if extra_via:
        box(layout, top, V1, 1.593, 1.126, 1.611, 1.144)
    if unknown_layer:
        box(layout, top, UNKNOWN, 0.5, 0.5, 0.6, 0.6)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    cases = {
        "reference.gds":     make_top(),
        "metal_only.gds":    make_top(strap_shift=0.108, extra_via=True),
        "moved_cell.gds":    make_top(second_cell_x=2.216),
        "moved_memory.gds":  make_top(memory_x=3.5),
        "unknown_layer.gds": make_top(unknown_layer=True),
        "other_top.gds":     make_top(name="gpe_other"),
    }
    for file_name, layout in cases.items():
        layout.write(os.path.join(folder, file_name))

    # Not a GDS file at all
    with open(os.path.join(folder, "not_gds.gds"), "w") as output:
        output.write("this is not a GDS stream\n")


if __name__ == "__main__":
    main()
