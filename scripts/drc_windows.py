#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : changed-shape windows against DRC draws
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

import klayout.db as db


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x1, y1, x2, y2
    raise ValueError(f"no DIEAREA in {def_path}")


def windows_of_box(box, die, columns, rows):
    # Every window that a box reaches, edges included
    x1, y1, x2, y2 = box
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    first_column = max(0, int(math.floor((x1 - die[0]) / width)))
    last_column = min(columns - 1, int(math.floor((x2 - die[0]) / width)))
    first_row = max(0, int(math.floor((y1 - die[1]) / height)))
    last_row = min(rows - 1, int(math.floor((y2 - die[1]) / height)))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def drawn_windows(folder, die, columns, rows):
    # Window clips of one DRC run, placed on the grid by their centre
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    drawn = set()
    clips = sorted(name for name in os.listdir(folder) if re.match(r"window\d+\.gds$", name))
    if not clips:
        raise ValueError(f"no window clips in {folder}")
    # A clip holds every shape that reaches its window whole, so long wires
    # stretch its box. Each axis is taken from the layers that are narrow
    # along it.
    for name in clips:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty():
                continue
            if box.width() <= 2 * width:
                xs.append(box.center().x)
            if box.height() <= 2 * height:
                ys.append(box.center().y)
        if not xs or not ys:
            raise ValueError(f"{name}: no layer places the window")
        xs.sort()
        ys.sort()
        column = int((xs[len(xs) // 2] - die[0]) // width)
        row = int((ys[len(ys) // 2] - die[1]) // height)
        drawn.add((min(max(column, 0), columns - 1), min(max(row, 0), rows - 1)))
    return drawn


def main():
    parser = argparse.ArgumentParser(description="Windows with changed shapes against DRC draws")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--draw", nargs="*", default=[], help="LABEL=DRC_FOLDER of each run")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        die = die_size(arguments.def_file)
        columns = math.ceil((die[2] - die[0]) / arguments.window_um)
        rows = math.ceil((die[3] - die[1]) / arguments.window_um)
        changed = {}
        with open(arguments.regions) as handle:
            for row in csv.DictReader(handle):
                box = tuple(float(row[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um"))
                for window in windows_of_box(box, die, columns, rows):
                    changed.setdefault(window, set()).add(row["layer"].split()[0])
        if not changed:
            raise ValueError(f"no changed region in {arguments.regions}")
        draws = []
        for entry in arguments.draw:
            label, folder = entry.split("=", 1)
            draws.append((label, drawn_windows(folder, die, columns, rows)))
    except (OSError, ValueError, KeyError) as error:
        print(f"drc windows FAIL: {error}")
        return 1

    covered = {}
    for label, drawn in draws:
        for window in sorted(changed):
            if window in drawn and window not in covered:
                covered[window] = label
    lines = [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {columns} x {rows} windows of "
             f"{(die[2] - die[0]) / columns:.3f} x {(die[3] - die[1]) / rows:.3f} um",
             f"{len(changed)} windows hold a changed shape",
             "column row layers first_draw"]
    for window in sorted(changed, key=lambda w: (w[1], w[0])):
        lines.append(f"{window[0]:6d} {window[1]:3d} {'+'.join(sorted(changed[window]))} {covered.get(window, '-')}")
    for label, drawn in draws:
        lines.append(f"draw {label}: {len(drawn)} windows, {len(drawn & set(changed))} with a changed shape")
    left = sorted(set(changed) - set(covered))
    lines.append(f"windows with a changed shape not drawn: {len(left)}"
                 + (": " + " ".join(f"{c}/{r}" for c, r in left) if left else ""))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(draws) - 1:]))
    if left:
        print(f"drc windows OPEN: {len(left)} of {len(changed)} windows with a changed shape not yet drawn")
        return 1
    print(f"drc windows PASS: all {len(changed)} windows with a changed shape drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
