#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare cell sites and masters of one level
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Cell name, function and input count of a regular group
REGULAR_GROUP = [
    ("sdff0", "SDFH", 4), ("sdff1", "SDFH", 4),
    ("inv0", "INV", 1), ("inv1", "INV", 1),
    ("nand0", "NAND2", 2), ("nand1", "NAND2", 2),
    ("nor0", "NOR2", 2),
    ("ao0", "AO21", 3), ("oa0", "OA21", 3),
    ("buf0", "BUF", 1),
]

# Default drive of a function that the level's logic does not use. The
# kit has no two-input multiplexer, so the band's multiplexer is an AO22,
# with an inverter of the group for the inverted select.
DEFAULT_DRIVE = {
    "SDFH": "SDFHx1", "INV": "INVxp67", "NAND2": "NAND2xp5", "NOR2": "NOR2xp67",
    "AO21": "AO21x1", "OA21": "OA21x2", "BUF": "BUFx2", "NAND3": "NAND3x1",
    "NOR3": "NOR3x1", "AOI22": "AOI22xp5", "OAI22": "OAI22xp5", "MUX": "AO22x1",
}
FAMILY = {
    "SDFH": r"SDFHx\d", "INV": r"INVx(p67|\d+)", "NAND2": r"NAND2x(p5|p67|\d+|1p5)",
    "NOR2": r"NOR2x(p67|\d+|1p5)", "AO21": r"AO21x\d", "OA21": r"OA21x\d",
    "BUF": r"BUFx\d+f?", "NAND3": r"NAND3x\d", "NOR3": r"NOR3x\d",
    "AOI22": r"AOI22x(p5|\d)", "OAI22": r"OAI22x(p5|\d)", "MUX": r"AO22x\d",
}
INPUTS = {"SDFH": 4, "INV": 1, "NAND2": 2, "NOR2": 2, "AO21": 3, "OA21": 3, "BUF": 1,
          "NAND3": 3, "NOR3": 3, "AOI22": 4, "OAI22": 4, "MUX": 4}
CELL_PREFIX = {"SDFH": "sdff", "INV": "inv", "NAND2": "nand", "NOR2": "nor", "AO21": "ao",
               "OA21": "oa", "BUF": "buf", "NAND3": "nandt", "NOR3": "nort",
               "AOI22": "aoi", "OAI22": "oai", "MUX": "mux"}

# ----------------------------------------------------------------------------
# Control band set from the interrupt difference
# ----------------------------------------------------------------------------

# Release 1.2's interrupt difference (run R18): cell type, count, inputs
R18_DIFFERENCE = [
    ("INV", 8, 1), ("NAND2", 1, 2), ("NAND4", 2, 4), ("OR3", 2, 3), ("OR5", 1, 5),
    ("OAI21", 1, 3), ("NOR2", 3, 2), ("NOR4", 2, 4), ("AOI21", 1, 3), ("AO32", 4, 5),
    ("OR2", 5, 2), ("A2O1A1O1I", 1, 5), ("OAI22", 2, 4), ("OA21", 1, 3), ("BUF", 2, 1),
]
R18_FLOPS = 6

# Each difference type built from spare functions. An input may take two
# pins (OAI21 as an OAI22 with B1 and B2 joined).
MAPPING = {
    "INV": {"INV": 1},
    "NAND2": {"NAND2": 1},
    "NAND4": {"NAND3": 1, "INV": 1, "NAND2": 1},
    "OR3": {"NOR3": 1, "INV": 1},
    "OR5": {"NOR3": 1, "NOR2": 1, "NAND2": 1},
    "OAI21": {"OAI22": 1},
    "NOR2": {"NOR2": 1},
    "NOR4": {"NOR3": 1, "INV": 1, "NOR2": 1},
    "AOI21": {"AOI22": 1},
    "AO32": {"NAND3": 1, "NAND2": 2},
    "OR2": {"NOR2": 1, "INV": 1},
    "A2O1A1O1I": {"AO21": 1, "AOI22": 1},
    "OAI22": {"OAI22": 1},
    "OA21": {"OA21": 1},
    "BUF": {"BUF": 1},
}

# Cells of the same difference on a regular group's types alone
REGULAR_MAPPING = {
    "INV": 1, "NAND2": 1, "NAND4": 4, "OR3": 3, "OR5": 5, "OAI21": 2, "NOR2": 1,
    "NOR4": 4, "AOI21": 2, "AO32": 5, "OR2": 2, "A2O1A1O1I": 4, "OAI22": 4,
    "OA21": 1, "BUF": 1,
}

BAND_GROUPS = 6
BAND_MARGIN = 1.5
BAND_TYPES = ["SDFH", "INV", "NAND2", "NOR2", "NAND3", "NOR3", "AOI22", "OAI22",
              "MUX", "AO21", "OA21", "BUF"]


def band_need():
    need = Counter()
    for kind, count, _ in R18_DIFFERENCE:
        for function, uses in MAPPING[kind].items():
            need[function] += count * uses
    need["SDFH"] += R18_FLOPS
    return need


# Cells of one band group: the difference with half again in hand, spread
# over the band's groups, and at least one of every band type
def band_group():
    need = band_need()
    cells = []
    for function in BAND_TYPES:
        count = max(1, math.ceil(BAND_MARGIN * need[function] / BAND_GROUPS))
        for index in range(count):
            cells.append((f"{CELL_PREFIX[function]}{index}", function, INPUTS[function]))
    return cells


def mapping_report():
    need = band_need()
    per_group = Counter(function for _, function, _ in band_group())
    cells = sum(count for _, count, _ in R18_DIFFERENCE)
    pins = sum(count * inputs for _, count, inputs in R18_DIFFERENCE)
    regular = sum(count * REGULAR_MAPPING[kind] for kind, count, _ in R18_DIFFERENCE)
    lines = [f"difference   {R18_FLOPS} flops, {cells} gates of {len(R18_DIFFERENCE)} types, {pins} inputs",
             f"regular      {regular} gates of a regular group's types",
             f"band         {sum(need.values()) - need['SDFH']} gates and {need['SDFH']} flops of the "
             f"{sum(per_group.values()) * BAND_GROUPS} cells in {BAND_GROUPS} groups",
             "",
             f"{'type':<8} {'used':>5} {'in band':>8} {'left':>5}"]
    for function in BAND_TYPES:
        have = per_group[function] * BAND_GROUPS
        lines.append(f"{function:<8} {need[function]:>5} {have:>8} {have - need[function]:>5}")
    used = sum(need.values())
    have = sum(per_group.values()) * BAND_GROUPS
    lines.append(f"{'total':<8} {used:>5} {have:>8} {have - used:>5}")
    return "\n".join(lines)

# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------


class PlanError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    if not sizes:
        raise PlanError("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise PlanError(f"{path}: no UNITS")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise PlanError(f"{path}: no rows")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise PlanError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise PlanError(f"{path}: unparsed component '{' '.join(words[:4])}'")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            status, x, y, orient = placed.groups()
            components.append((words[1], words[2], status, int(x), int(y), orient))
        else:
            components.append((words[1], words[2], "UNPLACED", 0, 0, "N"))
    if len(components) != int(section.group(1)):
        raise PlanError(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(components)}")
    return dbu, rows, components


def read_slice_map(path):
    sites = []
    for line in open(path, encoding="utf-8"):
        if line.startswith("#") or line.startswith("register,") or not line.strip():
            continue
        name, x, y = line.strip().split(",")
        sites.append((name, float(x), float(y)))
    if not sites:
        raise PlanError(f"{path}: no slice sites")
    return sites

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Floor:
    def __init__(self, dbu, rows, row_height):
        self.dbu = dbu
        self.row_height = row_height
        self.rows = {}
        for x, y, orient, count, step in rows:
            self.rows.setdefault(y, []).append((x, x + count * step, orient, step))
        self.blocked = {y: [] for y in self.rows}
        self.ys = sorted(self.rows)

    def block(self, x0, y0, x1, y1):
        for y in self.ys:
            if y < y1 and y + self.row_height > y0:
                self.blocked[y].append((x0, x1))

    def fits(self, y, x0, x1):
        if y not in self.rows:
            return None
        piece = next((p for p in self.rows[y] if p[0] <= x0 and x1 <= p[1]), None)
        if piece is None:
            return None
        if any(b0 < x1 and x0 < b1 for b0, b1 in self.blocked[y]):
            return None
        return piece


def place_group(floor, cells, sizes, target_x, target_y, row_count, margin):
    """Cells in row_count abutted rows near the target, flops in the first row.
    Returns rows of (cell, master, x, y, orient) in dbu."""
    dbu = floor.dbu
    rows = [[] for _ in range(row_count)]
    widths = [0] * row_count
    for cell, master in cells:
        if master.startswith("SDFH") or master.startswith("TIELO"):
            index = 0
        elif master.startswith("TIEHI"):
            index = 1
        else:
            index = min(range(1, row_count), key=lambda i: widths[i])
        rows[index].append((cell, master))
        widths[index] += round(sizes[master][0] * dbu)
    width = max(widths)
    height = row_count * floor.row_height

    best = None
    for y in floor.ys:
        if abs(y + height / 2 - target_y) > 40 * dbu:
            continue
        first = floor.rows[y][0]
        step = first[3]
        centre = round((target_x - width / 2 - first[0]) / step)
        for offset in range(0, 1200):
            for sign in (1, -1):
                x = first[0] + (centre + sign * offset) * step
                distance = math.hypot(x + width / 2 - target_x, y + height / 2 - target_y)
                if best is not None and distance >= best[0]:
                    continue
                if all(floor.fits(y + r * floor.row_height, x - margin, x + width + margin)
                       for r in range(row_count)):
                    best = (distance, x, y)
            if best is not None and offset * step > best[0]:
                break
    if best is None:
        raise PlanError(f"no free sites near ({target_x / dbu:.1f}, {target_y / dbu:.1f}) um")
    _, x, y = best
    placed = []
    for r, row in enumerate(rows):
        row_y = y + r * floor.row_height
        orient = floor.fits(row_y, x, x + width)[2]
        cursor = x
        for cell, master in row:
            placed.append((cell, master, cursor, row_y, orient))
            cursor += round(sizes[master][0] * dbu)
    floor.block(x - margin, y, x + width + margin, y + height)
    return placed

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------


def logic_masters(components, sizes):
    masters = Counter()
    for _, master, *_ in components:
        if master.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(master) and "TIE" not in master:
            masters[master] += 1
    return masters


def choose_masters(masters, functions):
    flavours = Counter()
    for master, count in masters.items():
        flavours[master.rsplit("_", 1)[1]] += count
    flavour = max(("R", "L"), key=lambda f: flavours[f])
    chosen = {}
    for function in functions:
        pattern = re.compile(rf"^{FAMILY[function]}_ASAP7_75t_{flavour}$")
        family = Counter({m: c for m, c in masters.items() if pattern.match(m)})
        if family:
            chosen[function] = family.most_common(1)[0][0]
        else:
            chosen[function] = f"{DEFAULT_DRIVE[function]}_ASAP7_75t_{flavour}"
    chosen["TIELO"] = f"TIELOx1_ASAP7_75t_{flavour}"
    chosen["TIEHI"] = f"TIEHIx1_ASAP7_75t_{flavour}"
    return flavour, chosen

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------


def core_box(rows, row_height):
    x0 = min(r[0] for r in rows)
    x1 = max(r[0] + r[3] * r[4] for r in rows)
    y0 = min(r[1] for r in rows)
    y1 = max(r[1] for r in rows) + row_height
    return x0, y0, x1, y1


# Tile: three rows of groups, six, five and six, each row offset by half
# the pitch from its neighbours
def tile_targets(box):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    targets = []
    for band, count in enumerate((6, 5, 6)):
        y = y0 + (2 * band + 1) * height / 6
        for index in range(count):
            fraction = (index + 0.5) / 6 if count == 6 else (index + 1) / 6
            targets.append((x0 + fraction * width, y))
    return targets, (width / 6, height / 3)


# Top: three groups across every strip between the lanes' macros, the south
# margin and the north band included
def top_targets(box, macros):
    x0, y0, x1, y1 = box
    edges = sorted({(m[1], m[3]) for m in macros})
    strips = []
    cursor = y0
    for bottom, top in edges:
        if bottom > cursor:
            strips.append((cursor, bottom))
        cursor = max(cursor, top)
    if y1 > cursor:
        strips.append((cursor, y1))
    targets = []
    for bottom, top in strips:
        for index in range(3):
            targets.append((x0 + (2 * index + 1) * (x1 - x0) / 6, (bottom + top) / 2))
    pitch_y = (strips[-1][0] + strips[-1][1] - strips[0][0] - strips[0][1]) / 2 / (len(strips) - 1)
    return targets, ((x1 - x0) / 3, pitch_y), strips[-1]


def centroid(components, prefixes, dbu):
    points = [(c[3], c[4]) for c in components if c[0].startswith(prefixes) and c[2] != "UNPLACED"]
    if not points:
        raise PlanError(f"no placed cells of {' '.join(prefixes)}")
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------


def tie_cells(cells, chosen):
    return [("tielo", chosen["TIELO"]), ("tiehi", chosen["TIEHI"])] + \
        [(name, chosen[function]) for name, function, _ in cells]


def coverage(components, groups, dbu):
    """Largest and 99th percentile distance, um, from a logic cell to the
    nearest group centre."""
    distances = []
    for name, master, status, x, y, _ in components:
        if status == "UNPLACED" or PHYSICAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
            continue
        distances.append(min(math.hypot(x - gx, y - gy) for gx, gy in groups) / dbu)
    distances.sort()
    return distances[-1], distances[int(0.99 * (len(distances) - 1))], len(distances)


def main():
    parser = argparse.ArgumentParser(description="spare cell plan of one level")
    parser.add_argument("--level", choices=("tile", "top"))
    parser.add_argument("--def", dest="def_file", help="placed DEF that the spare stage reads")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--slice-map", help="slice sites (tile)")
    parser.add_argument("--source", help="DEF path as named in the table's header")
    parser.add_argument("--mapping", action="store_true", help="print the trial mapping of the R18 difference")
    arguments = parser.parse_args()

    if arguments.mapping:
        print(mapping_report())
        return 0
    if not (arguments.level and arguments.def_file and arguments.lef):
        parser.error("--level, --def and --lef are needed for a plan")

    try:
        sizes = read_lef_sizes(arguments.lef)
        dbu, rows, components = read_def(arguments.def_file)
        row_height = rows[1][1] - rows[0][1] if len(rows) > 1 else 270
        row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
        floor = Floor(dbu, rows, row_height)
        site = min(r[4] for r in rows)

        # Fixed cells, macro halos and slice sites are kept out, with a site
        # on either side so that no group abuts them.
        macros = []
        for name, master, status, x, y, orient in components:
            if master not in sizes:
                raise PlanError(f"no size for {master}")
            width, height = (round(v * dbu) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if status in ("FIXED", "FIRM"):
                halo_x, halo_y = (216, 540) if width > 20 * dbu else (0, 0)
                floor.block(x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y)
                if width > 20 * dbu:
                    macros.append((x, y, x + width, y + height))
        if arguments.slice_map:
            placed = {c[0].replace("\\", ""): c[1] for c in components}
            for name, x, y in read_slice_map(arguments.slice_map):
                width = round(sizes[placed.get(name, "SDFHx1_ASAP7_75t_R")][0] * dbu)
                x_dbu, y_dbu = round(x * dbu), round(y * dbu)
                floor.block(x_dbu - site, y_dbu, x_dbu + width + site, y_dbu + row_height)

        masters = logic_masters(components, sizes)
        functions = sorted({f for _, f, _ in REGULAR_GROUP} | set(BAND_TYPES))
        flavour, chosen = choose_masters(masters, functions)
        for master in chosen.values():
            if master not in sizes:
                raise PlanError(f"no LEF size for {master}")

        box = core_box(rows, row_height)
        plan = []
        centres = []
        regular = tie_cells(REGULAR_GROUP, chosen)
        if arguments.level == "tile":
            targets, pitch = tile_targets(box)
            prefix = "t"
        else:
            targets, pitch, band = top_targets(box, macros)
            prefix = "g"
        for index, (x, y) in enumerate(targets):
            group = f"{prefix}{index:02d}"
            cells = place_group(floor, regular, sizes, x, y, 2, site)
            plan += [(group,) + cell for cell in cells]
            centres.append((x, y))

        band_lines = []
        if arguments.level == "top":
            # Band groups two by two beside the register block, the control
            # and the crossings, each pair a few um apart
            band_cells = tie_cells(band_group(), chosen)
            clusters = [
                ("register block", ("u_ahb_regs.",)),
                ("control", ("u_ctrl.",)),
                ("crossings", ("u_report_cdc.", "u_config_cdc.", "u_pending_sync.", "u_held_sync.",
                               "u_busy_sync.", "u_core_reset_sync.", "u_fabric_reset_sync.")),
            ]
            index = 0
            for label, prefixes in clusters:
                cx, cy = centroid(components, prefixes, dbu)
                cy = min(max(cy, band[0] + 3 * row_height), band[1] - 3 * row_height)
                band_lines.append(f"# band {label} at {cx / dbu:.1f} {cy / dbu:.1f} um")
                for side in (-1, 1):
                    group = f"b{index:02d}"
                    cells = place_group(floor, band_cells, sizes, cx + side * 4 * dbu, cy, 3, site)
                    plan += [(group,) + cell for cell in cells]
                    index += 1
    except (OSError, ValueError, PlanError, IndexError, StopIteration) as error:
        print(f"spare plan FAIL: {error}", file=sys.stderr)
        return 1

    largest, percentile, counted = coverage(components, centres, dbu)
    logic_cells = sum(masters.values())
    spare_logic = sum(1 for row in plan if "TIE" not in row[2])
    groups = sorted({row[0] for row in plan})
    print(f"# generated by flow/spares/spare_plan.py from {arguments.source or arguments.def_file}"
          + (f" and {arguments.slice_map}" if arguments.slice_map else ""))
    print(f"# {arguments.level}: {len(groups)} groups, {spare_logic} spare logic cells and "
          f"{len(plan) - spare_logic} tie cells beside {logic_cells} logic cells "
          f"({100.0 * spare_logic / logic_cells:.2f}%), flavour {flavour}")
    print(f"# regular pitch {pitch[0] / dbu:.1f} x {pitch[1] / dbu:.1f} um, a logic cell at most "
          f"{largest:.1f} um from a regular group centre (99% within {percentile:.1f} um)")
    for line in band_lines:
        print(line)
    print("group,cell,master,x_um,y_um,orient")
    for group, cell, master, x, y, orient in plan:
        print(f"{group},{cell},{master},{x / dbu:.3f},{y / dbu:.3f},{orient}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
