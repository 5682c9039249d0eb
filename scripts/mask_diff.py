#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layer-by-layer XOR of two top GDS files
# ============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[1-8]$")
TEXT_PROPERTY = "text"
LAYOUTS = None


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"mask diff FAIL: {message}")
        sys.exit(1)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def layer_key(source):
    match = re.match(r"^\s*(\d+)\s*/\s*(\d+)", source or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def read_layer_properties(path, names):
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        key = layer_key(entry.findtext("source"))
        label = (entry.findtext("name") or "").strip()
        if key is None or not label:
            continue

        # Names are written as "19 / 0 M1 drawing"
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label)
        names.setdefault(key, label)


def read_technology(path, names):
    root = ElementTree.parse(path).getroot()
    for text in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)


def read_layer_maps(paths):
    names = {}
    for path in paths:
        try:
            if path.endswith(".lyp"):
                read_layer_properties(path, names)
            elif path.endswith(".lyt"):
                read_technology(path, names)
            else:
                raise InputError(f"layer map {path} is neither a .lyp nor a .lyt file")
        except (OSError, ElementTree.ParseError) as error:
            raise InputError(f"cannot read layer map {path}: {error}")
    if not names:
        raise InputError("the layer maps name no layer")
    return names


def layer_class(name):
    if name is None:
        return "base"
    stem = re.split(r"[\s.]", name.strip())[0].upper()
    if METAL.match(stem):
        return "metal"
    if VIA.match(stem):
        return "via"
    return "base"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise InputError(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def deep_shapes(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Region()

    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    polygons = db.Region(shapes, store)
    polygons.remove_properties()

    # Texts become 2 dbu squares that carry their string, so a text that
    # moved or was renamed remains after the XOR below
    labels = top.begin_shapes_rec(index)
    labels.shape_flags = db.Shapes.STexts
    markers = db.Texts(labels, store).polygons(1, TEXT_PROPERTY)
    return polygons, markers


def flat_merged(region):
    region = region.dup()
    region.flatten()
    region.remove_properties()
    return region.merged()


def boxes(region):
    found = []
    for polygon in region.each():
        box = polygon.bbox()
        found.append((box.left, box.bottom, box.right, box.top, polygon.area()))
    return found


def compare_layer(key):
    store = db.DeepShapeStore()
    store.threads = 1
    reference_polygons, reference_markers = deep_shapes(*LAYOUTS[0], key, store)
    revised_polygons, revised_markers = deep_shapes(*LAYOUTS[1], key, store)

    difference = flat_merged(reference_polygons ^ revised_polygons)

    same = db.PropertyConstraint.SamePropertiesConstraint
    text_difference = reference_markers.not_(revised_markers, same)
    text_difference += revised_markers.not_(reference_markers, same)
    text_difference = flat_merged(text_difference)
    return key, difference.area(), boxes(difference), boxes(text_difference)


def placements(layout, top):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()]
    found = Counter()
    if not empty:
        return found
    instances = top.begin_instances_rec()
    instances.targets = empty
    while not instances.at_end():
        element = instances.current_inst_element()
        trans = instances.trans() * element.specific_cplx_trans()
        found[(instances.inst_cell().name, str(trans), trans.disp.x, trans.disp.y)] += 1
        instances.next()
    return found


# Cells without any shape (the SRAMs) leave nothing to XOR, so their
# placements are compared instead
def compare_placements(_):
    reference = placements(*LAYOUTS[0])
    revised = placements(*LAYOUTS[1])
    changed = (reference - revised) + (revised - reference)
    return [(x, y, x, y, 0) for (name, trans, x, y), count in sorted(changed.items()) for _ in range(count)]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def micron(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def write_regions(path, rows, dbu):
    with open(path, "w") as output:
        output.write("layer,gds,class,kind,x1_um,y1_um,x2_um,y2_um,area_um2\n")
        for name, gds, kind_of_layer, kind, (left, bottom, right, top, area) in rows:
            area = area * dbu * dbu if kind == "shape" else 0.0
            output.write(f"{name},{gds},{kind_of_layer},{kind},"
                         f"{micron(left * dbu)},{micron(bottom * dbu)},"
                         f"{micron(right * dbu)},{micron(top * dbu)},{area:.6f}\n")


def fail_early(arguments, message):
    line = f"mask diff FAIL: {message}"
    print(line)
    with open(arguments.report, "w") as output:
        output.write(line + "\n")
    if arguments.regions and os.path.exists(arguments.regions):
        os.remove(arguments.regions)
    return 1


def main():
    global LAYOUTS

    parser = Parser(description="XOR two GDS files layer by layer and class the differing layers")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", action="append", required=True,
                        help="KLayout .lyp or .lyt file of the kit, the first file to name a layer wins")
    parser.add_argument("--report", required=True)
    parser.add_argument("--regions")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_maps(arguments.layer_map)
        reference = read_layout(arguments.reference, arguments.top)
        revised = read_layout(arguments.revised, arguments.top)
    except InputError as error:
        return fail_early(arguments, str(error))

    dbu = reference[0].dbu
    if abs(revised[0].dbu - dbu) > 1e-12:
        return fail_early(arguments, f"database units differ ({dbu} and {revised[0].dbu} um)")
    read_time = time.time() - start

    # XOR by layer
    # The workers are forked after both files are read, so they share the
    # layouts. Each XOR runs on one thread, because the deep boolean on this
    # hierarchy gained nothing from the store's own threads.
    LAYOUTS = (reference, revised)
    keys = sorted(layer_keys(reference[0]) | layer_keys(revised[0]))
    results = {}
    try:
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(max_workers=max(1, arguments.threads), mp_context=context) as pool:
            moved = pool.submit(compare_placements, None)
            for key, area, shapes, texts in pool.map(compare_layer, keys):
                results[key] = (area, shapes, texts)
            moved = moved.result()
    except Exception as error:
        return fail_early(arguments, f"XOR stopped: {type(error).__name__}: {error}")

    table = []
    region_rows = []
    for key in keys:
        name = names.get(key)
        kind_of_layer = layer_class(name)
        gds = f"{key[0]}/{key[1]}"
        name = name or "not in layer map"
        area, shapes, texts = results[key]
        table.append((name, gds, kind_of_layer, area * dbu * dbu, len(shapes), len(texts)))
        region_rows += [(name, gds, kind_of_layer, "shape", box) for box in shapes]
        region_rows += [(name, gds, kind_of_layer, "text", box) for box in texts]
    table.append(("cells without shapes", "-", "base", 0.0, len(moved), 0))
    region_rows += [("cells without shapes", "-", "base", "placement", box) for box in moved]
    run_time = time.time() - start

    # Verdict
    differing = [row for row in table if row[4] or row[5]]
    base = [row for row in differing if row[2] == "base"]
    if base:
        verdict = "mask diff FAIL: base layers differ: " + ", ".join(
            row[0] if row[1] == "-" else f"{row[0]} ({row[1]})" for row in base)
    elif differing:
        count = f"{len(differing)} layers differ" if len(differing) > 1 else "1 layer differs"
        verdict = f"mask diff PASS: {count}, all metal or via"
    else:
        verdict = "mask diff PASS: no layer differs"

    # Report
    lines = [
        f"reference   {arguments.reference}",
        f"revised     {arguments.revised}",
        f"top cell    {arguments.top}",
        f"layer maps  {' '.join(arguments.layer_map)}",
        f"dbu         {dbu} um",
        f"run time    {run_time:.0f} s ({read_time:.0f} s reading), {arguments.threads} worker processes",
        "",
        "Area and regions are those of the merged XOR of the polygons. Texts are",
        "compared by position and string, and the count is of texts found in one",
        "file only. Cells without shapes are compared by placement.",
        "",
        f"{'layer':<22} {'gds':<8} {'class':<6} {'xor_um2':>14} {'regions':>8} {'texts':>8}",
    ]
    for name, gds, kind_of_layer, area, count, texts in table:
        lines.append(f"{name:<22} {gds:<8} {kind_of_layer:<6} {area:>14.6f} {count:>8} {texts:>8}")
    unknown = [row[1] for row in table if row[0] == "not in layer map"]
    if unknown:
        lines += ["", "Not in the layer maps, so taken as base: " + " ".join(unknown)]
    lines += ["", verdict]
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    if arguments.regions:
        write_regions(arguments.regions, region_rows, dbu)

    for row in differing:
        print(f"  {row[0]:<22} {row[1]:<8} {row[2]:<6} {row[3]:.6f} um2, {row[4]} regions, {row[5]} texts")
    print(f"{verdict} ({run_time:.0f} s)")
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
