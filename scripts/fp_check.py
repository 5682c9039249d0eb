#!/usr/bin/env python3
# ============================================================================
# fp_check.py : placed floorplan, pins, scan chains and spare cells
# ============================================================================
import argparse
import math
import os
import re
import subprocess
import sys

import pin_table
import spare_list

# ============================================================================
# Targets
# ============================================================================

# Each target and tolerance with the section of the Ventotene-GPE
# Specification that states it. Flow settings (routing layers, placement
# density, keep-outs) are read from the flow scripts.
SPEC_TILE = {
    "height_um":             (42.0,  "6.1 Tile"),
    "height_tolerance_rows": (1,     "6.5 Floorplan tolerances"),
    "start_utilization_pct": (62.0,  "6.1 Tile"),
    "utilization_tolerance": (1.5,   "6.5 Floorplan tolerances"),
    "top_layer":             ("M6",  "6.1 Tile"),
    "scan_chains":           (4,     "5.4 Scan"),
    "chain_balance_pct":     (10.0,  "6.5 Floorplan tolerances"),
    "slice_within_um":       (2.0,   "6.2 Register slices"),
    "slice_share_pct":       (95.0,  "6.2 Register slices"),
}

SPEC_TOP = {
    "columns_um":            (53.784,  "6.3 Top"),
    "height_um":             (402.570, "6.3 Top"),
    "outline_tolerance_pct": (10.0,  "6.5 Floorplan tolerances"),
    "lanes":                 (8,     "6.3 Top"),
    "channel_max_um":        (10.0,  "6.3 Top"),
    "sram_gap_um":           (4.0,   "6.3 Top"),
    "stream_bits_per_lane":  ((64, 32), "6.3 Top"),
    "middle_tolerance_pct":  (5.0,   "6.5 Floorplan tolerances"),
    "edge_pin_layers":       (("M4", "M5"), "6.1 Tile"),
    "top_signal_layer":      ("M7",  "6.3 Top"),
    "top_supply_layer":      ("M9",  "6.3 Top"),
}

# Pin sides: the first pattern that matches a port name gives its edge.
TILE_PIN_SIDES = [
    (r"clk",                                  "west"),
    (r"in_valid|in_pair\[\d+\]",              "west"),
    (r"pair_\w+(\[\d+\])?",                   "west"),
    (r"out_valid|out_stall|out_result\[\d+\]", "east"),
    (r"prefix_\w+(\[\d+\])?",                 "east"),
    (r"exch_in_l[123]\[\d+\]",                "north"),
    (r"exch_out\[\d+\]",                      "south"),
    (r"rst_n|scan_\w+(\[\d+\])?|tile_id\[\d+\]", "south"),
]

TOP_PIN_SIDES = [
    (r"clk|rst_n",                            "west"),
    (r"s_axis_\w+(\[\d+\])?",                 "west"),
    (r"m_axis_\w+(\[\d+\])?",                 "east"),
    (r"fclk|frst_n",                          "north"),
    (r"h\w+(\[\d+\])?",                       "north"),
    (r"irq",                                  "north"),
    (r"scan_\w+(\[\d+\])?",                   "south"),
]

TILE_MASTER   = "gpe_tile"
PAIR_MASTER   = "fakeram_256x64"
PREFIX_MASTER = "fakeram7_256x32"

# Pair SRAMs are mirrored (MY) so that their pins face the tile on the east.
# Prefix SRAMs keep R0 with their pins facing the tile on the west.
SRAM_PLACEMENT = {
    PAIR_MASTER:   {"orient": "FN", "pins": "east", "tile_edge": "west"},
    PREFIX_MASTER: {"orient": "N",  "pins": "west", "tile_edge": "east"},
}

EDGE_TOLERANCE_UM = 0.1


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_physical_only(self):
        return self.cell_class.split()[:2] in (["CORE", "WELLTAP"], ["CORE", "ENDCAP"], ["ENDCAP"]) \
            or self.cell_class.startswith("CORE SPACER")


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        self.pitches = {}

    def layer_rank(self, layer):
        if layer not in self.routing_layers:
            raise InputError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.routing_layers.index(layer)


def read_lef(path, library):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    macro = None
    pin = None
    in_port = False
    layer = None
    site = None
    layer_name = None
    in_properties = False
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        if keyword == "PROPERTYDEFINITIONS":
            in_properties = True
        if in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue

        # Technology layers and sites
        if macro is None:
            if keyword == "LAYER" and len(words) >= 2 and site is None:
                layer_name = words[1]
            elif keyword == "TYPE" and layer_name is not None:
                if words[1] == "ROUTING" and layer_name not in library.routing_layers:
                    library.routing_layers.append(layer_name)
            elif keyword == "PITCH" and layer_name is not None:
                library.pitches.setdefault(layer_name, float(words[1]))
            elif keyword == "END" and len(words) >= 2 and words[1] == layer_name:
                layer_name = None
            elif keyword == "SITE" and len(words) >= 2:
                site = words[1]
            elif keyword == "SIZE" and site is not None:
                library.sites[site] = (float(words[1]), float(words[3]))
            elif keyword == "END" and len(words) >= 2 and words[1] == site:
                site = None
            elif keyword == "MACRO" and len(words) >= 2:
                macro = Macro(words[1])
                library.macros[macro.name] = macro
            continue

        # Macros
        if pin is None:
            if keyword == "CLASS":
                macro.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif keyword == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                macro.pins[pin["name"]] = pin
            elif keyword == "END" and len(words) >= 2 and words[1] == macro.name:
                if macro.width is None:
                    raise InputError(f"{path}: macro {macro.name} has no SIZE")
                macro = None
            continue

        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [float(word) for word in words[1:] if word != ";" and word != "MASK"][-4:]
                pin["shapes"].append((layer, tuple(numbers)))
            elif keyword == "END" and len(words) == 1:
                in_port = False
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and len(words) >= 2 and words[1] == pin["name"]:
            pin = None
    if macro is not None:
        raise InputError(f"{path}: macro {macro.name} is not closed")


def read_libraries(paths):
    library = Library()
    for path in paths:
        try:
            read_lef(path, library)
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}: unreadable ({error})")
    if not library.routing_layers:
        raise InputError("no routing layers: the technology LEF is not among the LEF files")
    return library


# ============================================================================
# DEF
# ============================================================================

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS", "VIAS",
            "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "STYLES", "PINPROPERTIES",
            "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def points_of(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            points.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1
    return points


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    design = Design(path)
    section = None
    statement = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if section is None and not statement:
            if words[0] in SECTIONS:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            if words[0] not in STATEMENTS:
                raise InputError(f"{path}:{number}: unparsed line '{text[:60]}'")
        if section is not None and not statement and words[0] == "END":
            if len(words) < 2 or words[1] != section:
                raise InputError(f"{path}:{number}: '{text}' inside {section}")
            section = None
            continue
        statement.append(text)
        if text.endswith(";"):
            try:
                parse_statement(design, section, " ".join(statement), path, number)
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{number}: unreadable statement ({error})")
            statement = []
    else:
        raise InputError(f"{path}: no END DESIGN")
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


def parse_statement(design, section, statement, path, number):
    tokens = tokens_of(statement.rstrip(";"))
    if section is None:
        if tokens[0] == "UNITS":
            design.units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            design.die = [(int(x), int(y)) for x, y in points_of(tokens)]
        elif tokens[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            design.rows.append({"site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]),
                                "count_x": int(tokens[7]), "count_y": int(tokens[9]),
                                "step_x": int(tokens[11]) if len(tokens) > 11 else 0})
        return
    if section in ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS",
                   "GROUPS", "FILLS", "BLOCKAGES", "PINPROPERTIES", "COMPONENTMASKSHIFT"):
        return
    if tokens[0] != "-":
        raise InputError(f"{path}:{number}: unparsed statement in {section}: '{statement[:60]}'")
    if section == "COMPONENTS":
        parse_component(design, tokens)
    elif section == "PINS":
        parse_pin(design, tokens)
    elif section == "NETS":
        parse_net(design, tokens, special=False)
    elif section == "SPECIALNETS":
        parse_net(design, tokens, special=True)


def parse_component(design, tokens):
    component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED",
                 "x": None, "y": None, "orient": None, "halo": None}
    for index, token in enumerate(tokens):
        if token in PLACEMENTS and index > 2 and tokens[index - 1] == "+":
            component["status"] = token
            component["x"] = int(tokens[index + 2])
            component["y"] = int(tokens[index + 3])
            component["orient"] = tokens[index + 5]
        elif token == "HALO" and tokens[index - 1] == "+":
            values = [word for word in tokens[index + 1:index + 6] if word != "SOFT"][:4]
            component["halo"] = tuple(int(value) for value in values)
    design.components[component["name"]] = component


def parse_pin(design, tokens):
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "PORT" or (token in ("LAYER", "POLYGON") and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if token == "PORT":
                index += 1
                continue
        if token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2
            (x1, y1), (x2, y2) = points_of(tokens[index:index + 8])
            port["shapes"].append((layer, int(x1), int(y1), int(x2), int(y2)))
            index += 8
            continue
        if token == "POLYGON":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2
            end = index
            while end < len(tokens) and tokens[end] == "(":
                end += 4
            points = [(int(x), int(y)) for x, y in points_of(tokens[index:end])]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end
            continue
        if token in PLACEMENTS and tokens[index - 1] == "+":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
            continue
        index += 1
    design.pins[pin["name"]] = pin


def parse_net(design, tokens, special):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        else:
            index += 1
    use = "SIGNAL"
    layers = set()
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            use = tokens[index + 1]
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON") \
                and index + 1 < len(tokens) and tokens[index + 1] != "(":
            layers.add(tokens[index + 1])
        index += 1
    if special or use in ("POWER", "GROUND"):
        design.special_layers |= layers
    else:
        design.signal_layers |= layers
    if not special:
        design.nets[name] = {"connections": connections, "use": use}


# ============================================================================
# Geometry
# ============================================================================

def transform(orient, x, y):
    return {
        "N":  (x, y),   "S":  (-x, -y), "W":  (-y, x),  "E":  (y, -x),
        "FN": (-x, y),  "FS": (x, -y),  "FW": (y, x),   "FE": (-y, -x),
    }[orient]


def die_box(design):
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    return min(xs), min(ys), max(xs), max(ys)


def component_box(design, library, component):
    master = library.macros.get(component["master"])
    if master is None:
        raise InputError(f"no LEF for {component['master']}")
    if component["x"] is None:
        raise InputError(f"{component['name']} is not placed")
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise InputError(f"pin {pin['name']} is not placed")
        x0, y0, orient = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [transform(orient, x, y) for x, y in ((x1, y1), (x2, y2))]
            boxes.append((layer, x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
                          x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners)))
    if not boxes:
        raise InputError(f"pin {pin['name']} has no shape")
    return boxes


def edge_of(box, die, units):
    _, x1, y1, x2, y2 = box
    distances = {"west": x1 - die[0], "south": y1 - die[1], "east": die[2] - x2, "north": die[3] - y2}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM * units:
        return None
    return edge


def um(design, value):
    return value / design.units


def unescape(name):
    return name.replace("\\", "")


def lane_of(name):
    match = re.search(r"\[(\d+)\]", unescape(name))
    if not match:
        raise InputError(f"no lane index in {unescape(name)}")
    return int(match.group(1))


# ============================================================================
# Flow settings
# ============================================================================

def read_flow(paths):
    text = ""
    for path in paths:
        try:
            text += open(path).read() + "\n"
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"\\\n", " ", text)


def routing_layer_settings(flow):
    settings = []
    for line in flow.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] != ["set_routing_layers"]:
            continue
        for option, value in zip(words[1::2], words[2::2]):
            match = re.fullmatch(r"(\w+)-(\w+)", value)
            if option not in ("-signal", "-clock") or not match:
                raise InputError(f"unparsed setting '{line.strip()}'")
            settings.append((option[1:], match.group(1), match.group(2)))
    if not settings:
        raise InputError("the flow scripts have no set_routing_layers")
    return settings


def placement_density(flow):
    values = re.findall(r"global_placement\b[^\n]*-density\s+([\d.]+)", flow)
    if not values:
        raise InputError("the flow scripts set no placement density")
    return min(float(value) for value in values)


def keep_out(flow):
    halo_x = re.findall(r"-halo_width_x\s+([\d.]+)", flow)
    halo_y = re.findall(r"-halo_width_y\s+([\d.]+)", flow)
    if not halo_x and not halo_y:
        return None
    if len(halo_x) != 1 or len(halo_y) != 1:
        raise InputError("more than one macro keep-out in the flow scripts")
    return float(halo_x[0]), float(halo_y[0])


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, check, *arguments):
        try:
            check(self, *arguments)
        except InputError as error:
            self.item(name, False, str(error))
        except (ValueError, IndexError, KeyError) as error:
            self.item(name, False, f"unreadable input ({type(error).__name__}: {error})")

    def close(self):
        print(f"fp_check {self.level}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# ============================================================================
# Checks on both levels
# ============================================================================

def check_outline(report, design):
    if len(design.die) == 2:
        rectangle = True
    else:
        xs = sorted({x for x, _ in design.die})
        ys = sorted({y for _, y in design.die})
        rectangle = len(design.die) == 4 and len(xs) == 2 and len(ys) == 2
    x1, y1, x2, y2 = die_box(design)
    report.item("outline", rectangle,
                f"{'rectangle' if rectangle else f'polygon of {len(design.die)} points'} "
                f"{um(design, x2 - x1):.3f} x {um(design, y2 - y1):.3f} um")


def check_pin_sides(report, design, rules):
    die = die_box(design)
    wrong = []
    unknown = []
    counted = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = unescape(name)
        want = next((side for pattern, side in rules if re.fullmatch(pattern, plain)), None)
        if want is None:
            unknown.append(plain)
            continue
        counted += 1
        sides = {edge_of(box, die, design.units) for box in pin_box(pin)}
        if sides != {want}:
            found = "/".join(sorted(side or "inside" for side in sides))
            wrong.append(f"{plain} on {found}, not {want}")
    if counted == 0:
        raise InputError(f"{design.path} has no signal pins")
    report.item("pin sides", not wrong and not unknown,
                f"{counted} pins, {len(wrong)} on a wrong side"
                + (f" ({'; '.join(wrong[:5])})" if wrong else "")
                + (f", no rule for {' '.join(unknown[:5])}" if unknown else ""))


def check_flow_layers(report, library, flow, top_signal):
    settings = routing_layer_settings(flow)
    limit = library.layer_rank(top_signal)
    over = [f"-{kind} {low}-{high}" for kind, low, high in settings
            if library.layer_rank(high) > limit]
    highest = max((high for _, _, high in settings), key=library.layer_rank)
    report.item("routing layers (flow)", not over,
                f"{len(settings)} settings, highest {highest} "
                f"(allowed {library.routing_layers[0]} to {top_signal})"
                + (f", over: {', '.join(over)}" if over else ""))


def check_signal_layers(report, design, library, top_signal):
    pin_layers = set()
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pin_layers |= {box[0] for box in pin_box(pin)}
    if not pin_layers:
        raise InputError(f"{design.path} has no signal pins")
    limit = library.layer_rank(top_signal)
    layers = pin_layers | design.signal_layers
    over = sorted(layer for layer in layers if library.layer_rank(layer) > limit)
    report.item("routing layers (signal pins and wires)", not over,
                f"layers {' '.join(sorted(layers, key=library.layer_rank))}"
                + (f", above {top_signal}: {' '.join(over)}" if over else ""))


def check_supply_layers(report, design, library, top_supply):
    if not design.special_layers:
        raise InputError(f"{design.path} has no supply wires")
    limit = library.layer_rank(top_supply)
    over = sorted(layer for layer in design.special_layers if library.layer_rank(layer) > limit)
    report.item("routing layers (supply)", not over,
                f"layers {' '.join(sorted(design.special_layers, key=library.layer_rank))}"
                + (f", above {top_supply}: {' '.join(over)}" if over else ""))


def core_area(design, library):
    area = 0.0
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise InputError(f"no LEF site {row['site']}")
        area += row["count_x"] * row["count_y"] * site[0] * site[1]
    if area == 0:
        raise InputError(f"{design.path} has no rows")
    return area


def cell_area(design, library):
    area = 0.0
    for component in design.components.values():
        master = library.macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        if master.cell_class.startswith("CORE") and not master.is_physical_only():
            area += master.width * master.height
    return area


# ============================================================================
# Pin table
# ============================================================================

# Properties compared with the grade's pin table, each with its columns
PIN_PROPERTIES = {
    "direction": ("direction",),
    "edge":      ("edge",),
    "layer":     ("layer",),
    "centre":    ("x_um", "y_um"),
    "shape":     ("width_um", "height_um"),
    "order":     ("order",),
}


def same_value(want, have):
    try:
        return abs(float(want) - float(have)) < 0.0005
    except ValueError:
        return want == have


def check_pin_table(report, def_path, table_path):
    try:
        outline, expected = pin_table.read_table(table_path)
        layout_outline, layout_rows = pin_table.table_rows(def_path)
    except pin_table.InputError as error:
        raise InputError(str(error))
    except OSError as error:
        raise InputError(f"cannot read {error.filename}: {error.strerror}")
    pins = {row[0]: dict(zip(pin_table.FIELDS, row)) for row in layout_rows}

    same_outline = all(same_value(a, b) for a, b in zip(outline, layout_outline))
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    differing = {kind: [] for kind in PIN_PROPERTIES}
    for name in sorted(set(expected) & set(pins)):
        for kind, columns in PIN_PROPERTIES.items():
            want = [expected[name][column] for column in columns]
            have = [pins[name][column] for column in columns]
            if not all(same_value(a, b) for a, b in zip(want, have)):
                differing[kind].append(f"{name} {' '.join(have)}, not {' '.join(want)}")

    offenders = [f"missing {' '.join(missing[:4])}"] if missing else []
    offenders += [f"extra {' '.join(extra[:4])}"] if extra else []
    offenders += [f"{kind}: {'; '.join(names[:3])}" for kind, names in differing.items() if names]
    if not same_outline:
        offenders.insert(0, f"outline {' '.join(layout_outline)} um, not {' '.join(outline)}")
    report.item("pin table", not offenders,
                f"{len(pins)} pins against {len(expected)} in {table_path}, "
                f"outline {'equal' if same_outline else 'different'}, {len(missing)} missing, "
                f"{len(extra)} extra, differing in "
                + ", ".join(f"{kind} {len(names)}" for kind, names in differing.items())
                + (f" ({'; '.join(offenders)})" if offenders else ""))


# ============================================================================
# Spare cells
# ============================================================================

# The plan table of each level and grade gives every spare cell's group,
# master and site. Its instance is spare_<group>_<cell>.
SPARE_FIELDS = ["group", "cell", "master", "x_um", "y_um", "orient"]
SPARE_GROUPS = {"tile": r"t\d+", "top": r"[gb]\d+"}
SPARE_WITHIN_UM = 2.0
TIE_MASTER = r"TIE(HI|LO)x\d+_ASAP7_75t_\w+"
CLOCK_PORTS = ("clk", "fclk")
CHAIN_INPUT = r"SI|scan_in\[\d+\]"
CHAIN_OUTPUT = r"scan_out\[\d+\]"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_spare_plan(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read spare plan {path}: {error.strerror}")
    header = None
    cells = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        values = line.strip().split(",")
        if header is None:
            if values != SPARE_FIELDS:
                raise InputError(f"{path}:{number}: header is not {','.join(SPARE_FIELDS)}")
            header = values
            continue
        try:
            group, cell, master, x, y, orient = values
            site = (float(x), float(y))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed row '{line[:60]}'")
        if not re.fullmatch(SPARE_GROUPS[level], group) or not re.fullmatch(r"[A-Za-z0-9_]+", cell) \
                or orient not in ORIENTS:
            raise InputError(f"{path}:{number}: row '{line[:60]}' is no {level} spare")
        name = f"spare_{group}_{cell}"
        if name in cells:
            raise InputError(f"{path}:{number}: {name} planned twice")
        cells[name] = {"group": group, "master": master, "site": site, "orient": orient}
    if not cells:
        raise InputError(f"{path}: no spare cells")
    return cells


def read_spare_map(path):
    try:
        return spare_list.read_spare_map(path)
    except ValueError as error:
        raise InputError(str(error))


# With an ECO's mapping table, the spares that it names are held to their
# rows and the tie, output, chain and clock items judge the others.
class SpareSet:
    def __init__(self, design, library, plan, spare_map=None, map_path=None):
        self.design = design
        self.library = library
        self.plan = plan
        self.map = spare_map or {}
        self.map_path = map_path
        self.mapped = spare_map is not None
        self.pin_net = {}
        self.net_pins = {}
        for net_name, net in design.nets.items():
            for owner, pin in net["connections"]:
                self.pin_net[(owner, pin)] = net_name
                self.net_pins.setdefault(net_name, []).append((owner, pin))
        self.present = sorted(name for name in plan if name in design.components)

    def require_present(self):
        if not self.present:
            raise InputError(f"none of the {len(self.plan)} planned spare cells is in {self.design.path}")

    def master(self, owner):
        component = self.design.components.get(owner)
        if component is None:
            raise InputError(f"net pin on unknown instance {unescape(owner)}")
        master = self.library.macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        return master

    def pins(self, owner, direction):
        return [name for name, pin in self.master(owner).pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_tie(self, owner):
        return owner in self.design.components \
            and re.fullmatch(TIE_MASTER, self.design.components[owner]["master"]) is not None

    def unused(self):
        return [name for name in self.present if name not in self.map]

    def gates(self):
        return [name for name in self.unused() if not self.is_tie(name)]

    def kind(self):
        return "unused gates and flops" if self.mapped else "gates and flops"

    def repeater_output(self, owner, pin, clock_gates=False):
        master = self.master(owner)
        signal = [name for name, lef in master.pins.items() if lef["use"] not in ("POWER", "GROUND", "CLOCK")]
        inputs = [name for name in signal if master.pins[name]["direction"] == "INPUT"]
        outputs = [name for name in signal if master.pins[name]["direction"] == "OUTPUT"]
        if clock_gates and pin == "CLK" and "GCLK" in master.pins:
            return "GCLK"
        if inputs == [pin] and len(outputs) == 1 and "SI" not in master.pins:
            return outputs[0]
        return None

    # Nets reached from a net through buffers and inverters (and clock gates)
    def forward(self, net_name, clock_gates=False):
        nets = set()
        frontier = [net_name]
        while frontier:
            current = frontier.pop()
            if current in nets:
                continue
            nets.add(current)
            for owner, pin in self.net_pins.get(current, []):
                if owner == "PIN":
                    continue
                output = self.repeater_output(owner, pin, clock_gates)
                if output is not None and (owner, output) in self.pin_net:
                    frontier.append(self.pin_net[(owner, output)])
        return nets

    def drivers(self, net_name):
        found = []
        for owner, pin in self.net_pins.get(net_name, []):
            if owner == "PIN":
                if self.design.pins.get(pin, {}).get("direction") != "OUTPUT":
                    found.append((owner, pin))
            elif self.master(owner).pins.get(pin, {}).get("direction") == "OUTPUT":
                found.append((owner, pin))
        return found

    # Why a pin is not on a net driven by a spare tie cell, or None
    def untied(self, owner, pin):
        net_name = self.pin_net.get((owner, pin))
        if net_name is None:
            return f"{unescape(owner)} {pin} unconnected"
        drivers = self.drivers(net_name)
        if len(drivers) == 1 and drivers[0][0] in self.plan and self.is_tie(drivers[0][0]):
            return None
        named = " ".join(f"{unescape(o)} {p}" for o, p in drivers[:2]) or "nothing"
        return f"{unescape(owner)} {pin} on {unescape(net_name)} driven by {named}"


def listed(offenders, count=4):
    return f" ({'; '.join(offenders[:count])}{' ...' if len(offenders) > count else ''})" if offenders else ""


def check_spare_groups(report, spares):
    components = spares.design.components
    groups = sorted({cell["group"] for cell in spares.plan.values()})
    missing = {}
    wrong = []
    for name, cell in sorted(spares.plan.items()):
        if name not in components:
            missing.setdefault(cell["group"], []).append(name)
        elif components[name]["master"] != cell["master"]:
            wrong.append(f"{name} {components[name]['master']}, not {cell['master']}")
    extra = sorted(unescape(name) for name in components
                   if unescape(name).startswith("spare_") and name not in spares.plan)
    planned = {group: sum(cell["group"] == group for cell in spares.plan.values()) for group in groups}
    gone = [f"{group} ({'all ' if len(names) == planned[group] else ''}{len(names)} of {planned[group]})"
            for group, names in sorted(missing.items())]
    count = sum(len(names) for names in missing.values())
    report.item("spare groups", not missing and not wrong and not extra,
                f"{len(groups)} groups, {len(spares.plan) - count - len(wrong)} of {len(spares.plan)} "
                f"planned cells with their masters"
                + (f", cells missing from {', '.join(gone)}" if gone else "")
                + (f", wrong master{listed(wrong)}" if wrong else "")
                + (f", {len(extra)} not in the plan{listed(extra)}" if extra else ""))


def check_spare_placement(report, spares):
    spares.require_present()
    design = spares.design
    offenders = []
    for name in spares.present:
        component = design.components[name]
        x, y = spares.plan[name]["site"]
        distance = math.hypot(um(design, component["x"]) - x, um(design, component["y"]) - y) \
            if component["x"] is not None else float("inf")
        if component["status"] != "FIXED" or distance > SPARE_WITHIN_UM:
            offenders.append(f"{name} {component['status']} {distance:.3f} um from its site")
    report.item("spare placement", not offenders,
                f"{len(spares.present) - len(offenders)} of {len(spares.present)} FIXED within "
                f"{SPARE_WITHIN_UM:g} um of their sites" + listed(offenders))


def check_spare_inputs(report, spares):
    spares.require_present()
    count = 0
    offenders = []
    for name in spares.gates():
        for pin in spares.pins(name, "INPUT"):
            count += 1
            fault = spares.untied(name, pin)
            if fault:
                offenders.append(fault)
    report.item("spare inputs", not offenders and count > 0,
                f"{count - len(offenders)} of {count} inputs of {len(spares.gates())} {spares.kind()} "
                f"driven by spare tie cells" + listed(offenders))


def check_spare_outputs(report, spares):
    spares.require_present()
    count = 0
    offenders = []
    for name in spares.gates():
        for pin in spares.pins(name, "OUTPUT"):
            count += 1
            net_name = spares.pin_net.get((name, pin))
            loads = [f"{unescape(o)} {p}" for o, p in spares.net_pins.get(net_name, []) if (o, p) != (name, pin)]
            if loads:
                offenders.append(f"{name} {pin} drives {' '.join(loads[:2])}")
    report.item("spare outputs", not offenders and count > 0,
                f"{count - len(offenders)} of {count} outputs of {len(spares.gates())} {spares.kind()} "
                f"unloaded" + listed(offenders))


def check_spare_scan(report, spares):
    spares.require_present()
    offenders = []

    # Outputs into a scan input or scan_out
    for name in spares.gates():
        for pin in spares.pins(name, "OUTPUT"):
            net_name = spares.pin_net.get((name, pin))
            if net_name is None:
                continue
            for net in spares.forward(net_name):
                for owner, sink in spares.net_pins[net]:
                    chain_end = re.fullmatch(CHAIN_OUTPUT, sink) if owner == "PIN" \
                        else re.fullmatch(CHAIN_INPUT, sink)
                    if chain_end and (owner, sink) != (name, pin):
                        offenders.append(f"{name} {pin} reaches {unescape(owner)} {sink}")

    # Scan inputs from a port, a block or a scan flop, back through buffers
    for name in spares.unused():
        if "SI" not in spares.master(name).pins:
            continue
        net_name = spares.pin_net.get((name, "SI"))
        seen = set()
        while net_name is not None and net_name not in seen:
            seen.add(net_name)
            drivers = spares.drivers(net_name)
            if len(drivers) != 1:
                break
            owner, pin = drivers[0]
            if owner == "PIN" or re.fullmatch(CHAIN_OUTPUT, pin) or "SI" in spares.master(owner).pins:
                offenders.append(f"{name} SI from {unescape(owner)} {pin}")
                break
            inputs = spares.pins(owner, "INPUT")
            if len(inputs) != 1 or spares.repeater_output(owner, inputs[0]) != pin:
                break
            net_name = spares.pin_net.get((owner, inputs[0]))
    report.item("spare scan", not offenders,
                f"{len(spares.unused())} {'unused ' if spares.mapped else ''}spare cells, "
                f"{len(offenders)} connections to a scan chain" + listed(offenders))


def check_spare_clocks(report, spares):
    spares.require_present()
    ports = [name for name in CLOCK_PORTS if ("PIN", name) in spares.pin_net]
    if not ports:
        raise InputError(f"no net on the {' or '.join(CLOCK_PORTS)} port")
    clock_nets = set()
    for port in ports:
        clock_nets |= spares.forward(spares.pin_net[("PIN", port)], clock_gates=True)
    offenders = []
    clock_pins = 0
    used_clocks = 0
    for name in spares.present:
        used = name in spares.map
        for pin, lef in spares.master(name).pins.items():
            net_name = spares.pin_net.get((name, pin))
            if used and lef["use"] == "CLOCK" and net_name in clock_nets:
                used_clocks += 1
            elif net_name in clock_nets:
                offenders.append(f"{name} {pin} on {unescape(net_name)}")
            elif lef["use"] == "CLOCK":
                clock_pins += 1
                fault = spares.untied(name, pin)
                if fault:
                    offenders.append(fault)
    if not spares.mapped:
        report.item("spare clocks", not offenders,
                    f"{len(clock_nets)} clock nets from {' '.join(ports)}, {clock_pins} spare clock pins, "
                    f"{len(offenders)} spare pins on a clock net or untied" + listed(offenders))
        return
    report.item("spare clocks", not offenders,
                f"{len(clock_nets)} clock nets from {' '.join(ports)}, {used_clocks} used and {clock_pins} "
                f"other spare clock pins, {len(offenders)} spare pins on a clock net (other than a used "
                f"clock pin) or untied" + listed(offenders))


def check_spare_map(report, spares):
    spares.require_present()
    design = spares.design
    offenders = []
    pins = 0
    matched = 0
    for name, row in sorted(spares.map.items()):
        planned = spares.plan.get(name)
        component = design.components.get(name)
        if planned is None:
            offenders.append(f"{name} is no planned spare")
            continue
        if component is None:
            offenders.append(f"{name} is not in {os.path.basename(design.path)}")
            continue
        faults = []
        if not row["master"] == planned["master"] == component["master"]:
            faults.append(f"{component['master']}, {row['master']} in the table, "
                          f"{planned['master']} in the plan")

        # Cells stay where the plan put them
        x, y = planned["site"]
        site = (round(x * design.units), round(y * design.units), planned["orient"])
        if component["status"] != "FIXED" or (component["x"], component["y"], component["orient"]) != site:
            where = "nowhere"
            if component["x"] is not None:
                where = f"{um(design, component['x']):.3f} {um(design, component['y']):.3f} {component['orient']}"
            faults.append(f"{component['status']} at {where}, not FIXED at {x:.3f} {y:.3f} {planned['orient']}")

        # Every signal pin on the table's net
        master = spares.master(name)
        signal = [pin for pin, lef in master.pins.items() if lef["use"] not in ("POWER", "GROUND")]
        for pin in signal:
            pins += 1
            net_name = spares.pin_net.get((name, pin))
            have = unescape(net_name) if net_name is not None else None
            if pin not in row["pins"]:
                faults.append(f"{pin} not in the table")
            elif row["pins"][pin] != have:
                faults.append(f"{pin} on {have or 'no net'}, not {row['pins'][pin] or 'no net'}")
            elif have is None and master.pins[pin]["direction"] == "INPUT":
                faults.append(f"input {pin} open")
            else:
                matched += 1
        unknown = sorted(set(row["pins"]) - set(signal))
        if unknown:
            faults.append(f"no pin {' '.join(unknown)} on {component['master']}")
        if faults:
            offenders.append(f"{name} {', '.join(faults)}")
    held = len(spares.map) - len(offenders)
    report.item("spare map", not offenders,
                f"{held} of {len(spares.map)} used spares in {os.path.basename(spares.map_path)} held to "
                f"the table (planned master, FIXED on the planned site, {matched} of {pins} pins on the "
                f"table's nets)"
                + (f", {len(offenders)} not: {'; '.join(offenders)}" if offenders else ""))


SPARE_ITEMS = [
    ("spare groups",    check_spare_groups),
    ("spare placement", check_spare_placement),
    ("spare inputs",    check_spare_inputs),
    ("spare outputs",   check_spare_outputs),
    ("spare scan",      check_spare_scan),
    ("spare clocks",    check_spare_clocks),
]


def check_spares(report, design, library, plan_path, level, map_path=None):
    items = SPARE_ITEMS
    if map_path is not None:
        items = SPARE_ITEMS[:2] + [("spare map", check_spare_map)] + SPARE_ITEMS[2:]
    try:
        if isinstance(design, InputError):
            raise design
        plan = read_spare_plan(plan_path, level)
        spare_map = read_spare_map(map_path) if map_path is not None else None
        spares = SpareSet(design, library, plan, spare_map, map_path)
    except InputError as error:
        for name, _ in items:
            report.item(name, False, str(error))
        return
    for name, check in items:
        report.run(name, check, spares)


# ============================================================================
# Tile
# ============================================================================

def check_tile_height(report, design, library):
    height = um(design, die_box(design)[3] - die_box(design)[1])
    target, _ = SPEC_TILE["height_um"]
    row_height = max(site[1] for site in library.sites.values())
    tolerance = SPEC_TILE["height_tolerance_rows"][0] * row_height
    report.item("height", abs(height - target) <= tolerance,
                f"{height:.3f} um (target {target:g} um within {tolerance:.3f} um)")


def check_start_utilization(report, design, library):
    utilization = 100 * cell_area(design, library) / core_area(design, library)
    target, _ = SPEC_TILE["start_utilization_pct"]
    tolerance, _ = SPEC_TILE["utilization_tolerance"]
    report.item("starting utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of the core in {os.path.basename(design.path)} "
                f"(target {target:g}% within {tolerance:g} points)")


def check_placed_utilization(report, design, library, flow):
    unplaced = [c["name"] for c in design.components.values() if c["status"] == "UNPLACED"]
    utilization = 100 * cell_area(design, library) / core_area(design, library)
    density = 100 * placement_density(flow)
    report.item("placed utilization", utilization <= density and not unplaced,
                f"{utilization:.1f}% of the core without taps (at most the placement density, {density:g}%)"
                + (f", {len(unplaced)} cells unplaced" if unplaced else ""))


def check_routed_placement(report, design, library, flow):
    # The placement density limit belongs to the placed layout: after routing,
    # the clock tree, hold and setup repairs have added cells, so the figure is
    # given and not judged; every cell must still be placed.
    unplaced = [c["name"] for c in design.components.values() if c["status"] == "UNPLACED"]
    utilization = 100 * cell_area(design, library) / core_area(design, library)
    density = 100 * placement_density(flow)
    report.item("placed cells (routed layout)", not unplaced,
                f"{len(unplaced)} cells unplaced; utilization {utilization:.1f}% of the core without "
                f"taps, not judged on a routed layout (the {density:g}% placement density limit "
                "is judged on the placed layout)")


def check_scan_chains(report, design, library):
    pin_net = {}
    net_sinks = {}
    for net_name, net in design.nets.items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = net_name
            net_sinks.setdefault(net_name, []).append((owner, pin))

    def master_of(owner):
        component = design.components.get(owner)
        if component is None:
            raise InputError(f"net pin on unknown instance {unescape(owner)}")
        master = library.macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        return master

    def signal_pins(master, direction):
        return [name for name, pin in master.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND", "CLOCK")]

    def is_repeater(master):
        return len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1 \
            and "SI" not in master.pins

    # Spare flops stay off the chains
    scan_flops = {name for name, component in design.components.items()
                  if "SI" in library.macros.get(component["master"], Macro("")).pins
                  and not unescape(name).startswith("spare_")}
    if not scan_flops:
        raise InputError("no scan flops (cells with an SI pin)")

    # From a net through buffers and inverters to the next SI pins and ports
    def next_stops(net_name):
        stops = []
        frontier = [net_name]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in net_sinks.get(current, []):
                if owner == "PIN":
                    stops.append(("port", pin))
                    continue
                master = master_of(owner)
                if pin == "SI" and owner in scan_flops:
                    stops.append(("flop", owner))
                elif is_repeater(master) and pin in signal_pins(master, "INPUT"):
                    output = signal_pins(master, "OUTPUT")[0]
                    if (owner, output) in pin_net:
                        frontier.append(pin_net[(owner, output)])
        return stops

    count, _ = SPEC_TILE["scan_chains"]
    lengths = []
    faults = []
    on_chain = set()
    for chain in range(count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net_name = next((name for (owner, pin), name in pin_net.items()
                         if owner == "PIN" and unescape(pin) == start), None)
        if net_name is None:
            faults.append(f"{start} drives nothing")
            continue
        length = 0
        while True:
            stops = next_stops(net_name)
            flops = [name for kind, name in stops if kind == "flop"]
            ports = [unescape(name) for kind, name in stops if kind == "port"]
            if len(flops) == 1 and end not in ports:
                flop = flops[0]
                if flop in on_chain:
                    faults.append(f"chain {chain} meets {unescape(flop)} twice")
                    break
                on_chain.add(flop)
                length += 1
                outputs = [pin_net[(flop, pin)] for pin in signal_pins(master_of(flop), "OUTPUT")
                           if (flop, pin) in pin_net]
                if len(outputs) != 1:
                    faults.append(f"chain {chain} stops at {unescape(flop)}")
                    break
                net_name = outputs[0]
            elif not flops and end in ports:
                lengths.append(length)
                break
            else:
                where = f"net {unescape(net_name)}"
                faults.append(f"chain {chain} at {where} reaches {len(flops)} SI pins"
                              + (f" and {end}" if end in ports else ""))
                break

    off_chain = len(scan_flops - on_chain)
    if len(lengths) == count and lengths:
        balance = 100 * (max(lengths) - min(lengths)) / max(lengths)
    else:
        balance = float("inf")
    limit, _ = SPEC_TILE["chain_balance_pct"]
    report.item("scan chains", not faults and off_chain == 0,
                f"{len(lengths)} of {count} traced from scan_in to scan_out, "
                f"{len(on_chain)} of {len(scan_flops)} scan flops on them"
                + (f" ({'; '.join(faults[:3])})" if faults else ""))
    if balance == float("inf"):
        report.item("scan chain balance", False, f"only {len(lengths)} of {count} chains traced")
        return
    report.item("scan chain balance", balance <= limit,
                f"lengths {' '.join(str(length) for length in lengths)}, "
                f"spread {balance:.1f}% of the longest (at most {limit:g}%)")


def check_slices(report, placed_def, slice_map, script):
    if not os.path.isfile(script):
        raise InputError(f"no {script}")
    if not os.path.isfile(slice_map):
        raise InputError(f"no slice map {slice_map}")
    within, _ = SPEC_TILE["slice_within_um"]
    limit, _ = SPEC_TILE["slice_share_pct"]
    result = subprocess.run([sys.executable, script, placed_def, slice_map,
                             "--limit", str(limit), "--within", str(within)],
                            capture_output=True, text=True, timeout=600)
    match = re.search(r"^FIGURE slice_within_2um ([\d.]+)$", result.stdout, re.M)
    if not match:
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        raise InputError(f"{os.path.basename(script)} gave no figure (exit {result.returncode}: {last[0]})")
    share = float(match.group(1))
    report.item("slice registers", result.returncode == 0 and share >= limit,
                f"{share:.1f}% within {within:g} um of their sites (at least {limit:g}%)")


def check_tile(arguments):
    report = Report("tile")
    try:
        library = read_libraries(arguments.lef)
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.close()

    def load(reader, *paths):
        try:
            return reader(*paths)
        except InputError as error:
            return error

    floorplan = load(read_def, arguments.floorplan_def)
    placed = load(read_def, arguments.placed_def)
    flow = load(read_flow, arguments.flow)

    def run(name, check, *inputs):
        for value in inputs:
            if isinstance(value, InputError):
                report.item(name, False, str(value))
                return
        report.run(name, check, *inputs)

    top_layer, _ = SPEC_TILE["top_layer"]
    run("outline", check_outline, placed)
    run("height", check_tile_height, placed, library)
    run("starting utilization", check_start_utilization, floorplan, library)
    if arguments.routed:
        run("placed cells (routed layout)", check_routed_placement, placed, library, flow)
    else:
        run("placed utilization", check_placed_utilization, placed, library, flow)
    run("pin sides", check_pin_sides, placed, TILE_PIN_SIDES)
    run("clock pins at the middle", check_middle_pins, placed, ["clk"])
    run("routing layers (flow)", check_flow_layers, library, flow, top_layer)
    run("routing layers (signal pins and wires)", check_signal_layers, placed, library, top_layer)
    run("routing layers (supply)", check_supply_layers, placed, library, top_layer)
    run("scan chains", check_scan_chains, placed, library)
    report.run("slice registers", check_slices, arguments.placed_def, arguments.slice_map,
               arguments.slice_figure)
    report.run("pin table", check_pin_table, arguments.placed_def, arguments.pin_table)
    check_spares(report, placed, library, arguments.spare_plan, "tile")
    return report.close()


# ============================================================================
# Top
# ============================================================================

def instances_of(design, master):
    return sorted((c for c in design.components.values() if c["master"] == master),
                  key=lambda component: lane_of(component["name"]))


def check_top_outline(report, design, library):
    check_outline(report, design)
    x1, y1, x2, y2 = die_box(design)
    width, height = um(design, x2 - x1), um(design, y2 - y1)

    # The die is the tile's width plus the lane's other columns
    tiles = tile_boxes(design, library)
    if not tiles:
        report.item("die size", False, "no tile instance to derive the die width from")
        return
    tile_box = next(iter(tiles.values()))[1]
    columns, _ = SPEC_TOP["columns_um"]
    target_width = round(um(design, tile_box[2] - tile_box[0]) + columns, 3)
    target_height, _ = SPEC_TOP["height_um"]
    tolerance, _ = SPEC_TOP["outline_tolerance_pct"]
    fits = abs(width / target_width - 1) * 100 <= tolerance \
        and abs(height / target_height - 1) * 100 <= tolerance
    report.item("die size", fits,
                f"{width:.3f} x {height:.3f} um (about {target_width:g} x {target_height:g} um, "
                f"within {tolerance:g}%)")


def tile_boxes(design, library):
    tiles = instances_of(design, TILE_MASTER)
    return {lane_of(tile["name"]): (tile, component_box(design, library, tile)) for tile in tiles}


def check_lanes(report, design, library):
    boxes = tile_boxes(design, library)
    count, _ = SPEC_TOP["lanes"]
    lanes = sorted(boxes)
    stacked = lanes == list(range(count))
    stacked = stacked and all(boxes[lane][1][1] > boxes[lane + 1][1][1] for lane in lanes[:-1])
    columns = {boxes[lane][1][0] for lane in lanes}
    report.item("lanes", stacked and len(columns) == 1,
                f"{len(lanes)} tiles (lanes {' '.join(str(lane) for lane in lanes)}), "
                f"{'tile 0 north, stacked in order' if stacked else 'not stacked north to south in order'}, "
                f"{len(columns)} column{'s' if len(columns) != 1 else ''}")
    if len(lanes) != count:
        return

    limit, _ = SPEC_TOP["channel_max_um"]
    for lane in lanes[:-1]:
        gap = um(design, boxes[lane][1][1] - boxes[lane + 1][1][3])
        report.item(f"channel {lane}-{lane + 1}", 0 <= gap <= limit,
                    f"{gap:.3f} um between the tiles (at most {limit:g} um)")


def macro_pin_side(macro, orient):
    sides = set()
    for pin in macro.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            corners = [transform(orient, x, y) for x, y in ((x1, y1), (x2, y2))]
            frame = [transform(orient, x, y) for x, y in ((0, 0), (macro.width, macro.height))]
            low_x = min(c[0] for c in frame)
            high_x = max(c[0] for c in frame)
            low_y = min(c[1] for c in frame)
            high_y = max(c[1] for c in frame)
            px1 = min(c[0] for c in corners)
            px2 = max(c[0] for c in corners)
            py1 = min(c[1] for c in corners)
            py2 = max(c[1] for c in corners)
            distances = {"west": px1 - low_x, "east": high_x - px2,
                         "south": py1 - low_y, "north": high_y - py2}
            sides.add(min(distances, key=distances.get))
    return sides


# Macro corners sit on the placement sites and on the tracks of the edge pin
# layers, so that macro and tile pins stay on the top's tracks: x on the
# site width and the vertical (M5) pitch, y on the horizontal (M4) pitch.
def macro_grid(library, units):
    horizontal, vertical = SPEC_TOP["edge_pin_layers"][0]
    if horizontal not in library.pitches or vertical not in library.pitches or not library.sites:
        raise InputError(f"no pitch of {horizontal} or {vertical}, or no site, in the LEF files")
    site_width = round(min(site[0] for site in library.sites.values()) * units)
    pitch_x = round(library.pitches[vertical] * units)
    pitch_y = round(library.pitches[horizontal] * units)
    return site_width * pitch_x // math.gcd(site_width, pitch_x), pitch_y


def check_srams(report, design, library):
    boxes = tile_boxes(design, library)
    grid_x, grid_y = macro_grid(library, design.units)
    planned_gap, _ = SPEC_TOP["sram_gap_um"]
    gap_limit = planned_gap + grid_x / design.units
    count, _ = SPEC_TOP["lanes"]
    die = die_box(design)

    for master_name, rule in SRAM_PLACEMENT.items():
        macro = library.macros.get(master_name)
        if macro is None:
            raise InputError(f"no LEF for {master_name}")
        srams = instances_of(design, master_name)
        label = "pair SRAM" if master_name == PAIR_MASTER else "prefix SRAM"
        off_grid = []
        wrong_orient = []
        wrong_pins = []
        apart = []
        gaps = []
        for sram in srams:
            lane = lane_of(sram["name"])
            x1, y1, x2, y2 = component_box(design, library, sram)
            if (x1 - die[0]) % grid_x or (y1 - die[1]) % grid_y:
                off_grid.append(unescape(sram["name"]))
            if sram["orient"] != rule["orient"]:
                wrong_orient.append(f"{unescape(sram['name'])} {sram['orient']}")
            sides = macro_pin_side(macro, sram["orient"])
            if sides != {rule["pins"]}:
                wrong_pins.append(f"{unescape(sram['name'])} pins {'/'.join(sorted(sides))}")
            if lane not in boxes:
                apart.append(f"{unescape(sram['name'])} has no tile {lane}")
                continue
            tx1, ty1, tx2, ty2 = boxes[lane][1]
            gap = um(design, tx1 - x2) if rule["tile_edge"] == "west" else um(design, x1 - tx2)
            overlap = um(design, min(y2, ty2) - max(y1, ty1))
            gaps.append(gap)
            if not (0 <= gap <= gap_limit) or overlap < 0.95 * macro.height:
                apart.append(f"{unescape(sram['name'])} {gap:.3f} um from tile {lane}, "
                             f"{overlap:.3f} um level with it")

        lanes = sorted(lane_of(sram["name"]) for sram in srams)
        report.item(f"{label}s", lanes == list(range(count)),
                    f"{len(srams)} of {master_name} (lanes {' '.join(str(lane) for lane in lanes)})")
        report.item(f"{label} grid", not off_grid and srams != [],
                    f"corners on the {um(design, grid_x):g} x {um(design, grid_y):g} um grid"
                    + (f", off: {' '.join(off_grid[:4])}" if off_grid else ""))
        report.item(f"{label} orientation", not wrong_orient and not wrong_pins and srams != [],
                    f"{rule['orient']}, pins facing {rule['pins']}"
                    + (f"; {', '.join(wrong_orient[:4])}" if wrong_orient else "")
                    + (f"; {', '.join(wrong_pins[:4])}" if wrong_pins else ""))
        report.item(f"{label} against tile", not apart and srams != [],
                    f"against the tile's {rule['tile_edge']} edge, gaps "
                    f"{min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um "
                    f"(planned {planned_gap:g} um, at most {gap_limit:.3f} um with the grid)"
                    + (f"; {'; '.join(apart[:3])}" if apart else ""))


def pin_centre(design, name):
    pin = design.pins.get(name)
    if pin is None:
        raise InputError(f"no pin {name}")
    boxes = pin_box(pin)
    return (sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)),
            sum(box[2] + box[4] for box in boxes) / (2 * len(boxes)))


def check_stream_pins(report, design, library):
    boxes = tile_boxes(design, library)
    input_bits, output_bits = SPEC_TOP["stream_bits_per_lane"][0]
    away = []
    counted = 0
    for name in design.pins:
        match = re.fullmatch(r"(s|m)_axis_tdata\[(\d+)\]", unescape(name))
        if not match:
            continue
        counted += 1
        lane = int(match.group(2)) // (input_bits if match.group(1) == "s" else output_bits)
        if lane not in boxes:
            away.append(f"{unescape(name)} has no tile {lane}")
            continue
        _, y = pin_centre(design, name)
        _, low, _, high = boxes[lane][1]
        if not low <= y <= high:
            away.append(f"{unescape(name)} at y {um(design, y):.3f} um")
    if counted == 0:
        raise InputError(f"{design.path} has no stream data pins")
    report.item("stream pins by lane", not away,
                f"{counted} tdata pins, {len(away)} outside their tile's lane"
                + (f" ({'; '.join(away[:3])})" if away else ""))


def check_middle_pins(report, design, names):
    x1, y1, x2, y2 = die_box(design)
    tolerance, _ = SPEC_TOP["middle_tolerance_pct"]
    away = []
    for name in names:
        _, y = pin_centre(design, name)
        offset = 100 * abs(y - (y1 + y2) / 2) / (y2 - y1)
        if offset > tolerance:
            away.append(f"{name} {offset:.1f}% off")
    report.item("clock pins at the middle", not away,
                f"{' '.join(names)} within {tolerance:g}% of the edge length from its middle"
                + (f"; {', '.join(away)}" if away else ""))


def check_keep_outs(report, design, library, flow):
    halo = keep_out(flow)
    if halo is None:
        halo_x = halo_y = 0.0
        source = "the flow sets none, so the macro outlines alone"
    else:
        halo_x, halo_y = halo
        source = f"the flow's keep-out of {halo_x:g} x {halo_y:g} um"
    macros = [c for c in design.components.values()
              if library.macros.get(c["master"]) is not None
              and library.macros[c["master"]].cell_class.startswith("BLOCK")]
    if not macros:
        raise InputError("no macros placed")
    zones = []
    for macro in macros:
        x1, y1, x2, y2 = component_box(design, library, macro)
        hx = round(halo_x * design.units)
        hy = round(halo_y * design.units)
        if macro["halo"] is not None:
            left, bottom, right, top = macro["halo"]
            hx = max(hx, left, right)
            hy = max(hy, bottom, top)
        zones.append((x1 - hx, y1 - hy, x2 + hx, y2 + hy))

    def overlaps(box, zone):
        return box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]

    rows_in = 0
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise InputError(f"no LEF site {row['site']}")
        width = row["step_x"] * (row["count_x"] - 1) + round(site[0] * design.units)
        box = (row["x"], row["y"], row["x"] + width, row["y"] + round(site[1] * design.units))
        if any(overlaps(box, zone) for zone in zones):
            rows_in += 1

    cells_in = []
    for component in design.components.values():
        master = library.macros.get(component["master"])
        if master is None or not master.cell_class.startswith("CORE") or component["x"] is None:
            continue
        box = component_box(design, library, component)
        if any(overlaps(box, zone) for zone in zones):
            cells_in.append(unescape(component["name"]))
    report.item("macro keep-outs (rows)", rows_in == 0,
                f"{len(macros)} macros with {source}: {rows_in} rows enter them")
    report.item("macro keep-outs (cells)", not cells_in,
                f"{len(cells_in)} cells inside" + (f" ({' '.join(cells_in[:4])})" if cells_in else ""))


def check_top(arguments):
    report = Report("top")
    try:
        library = read_libraries(arguments.lef)
        design = read_def(arguments.placed_def)
        flow = read_flow(arguments.flow)
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.close()

    top_layer, _ = SPEC_TOP["top_signal_layer"]
    supply_layer, _ = SPEC_TOP["top_supply_layer"]
    report.run("outline", check_top_outline, design, library)
    report.run("lanes", check_lanes, design, library)
    report.run("SRAMs", check_srams, design, library)
    report.run("macro keep-outs", check_keep_outs, design, library, flow)
    report.run("pin sides", check_pin_sides, design, TOP_PIN_SIDES)
    report.run("stream pins by lane", check_stream_pins, design, library)
    report.run("clock pins at the middle", check_middle_pins, design, ["clk", "rst_n"])
    report.run("routing layers (flow)", check_flow_layers, library, flow, top_layer)
    report.run("routing layers (signal pins and wires)", check_signal_layers, design, library,
               top_layer)
    report.run("routing layers (supply)", check_supply_layers, design, library, supply_layer)
    report.run("pin table", check_pin_table, arguments.placed_def, arguments.pin_table)
    check_spares(report, design, library, arguments.spare_plan, "top", arguments.spare_map)
    return report.close()


# ============================================================================
# Self-test on bad inputs
# ============================================================================

# Each set of good inputs with the level it is checked at. A case edits the
# set of its level, or the set that it names.
INPUT_SETS = {"tile":    ("tile", {"def", "flow", "slices", "pins", "spares"}),
              "top":     ("top",  {"def", "flow", "lef", "pins", "spares"}),
              "top_eco": ("top",  {"def", "flow", "lef", "pins", "spares", "map"})}


def read_cases(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    good = {}
    cases = []
    case = None
    edit = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "good" and len(words) == 4:
            good.setdefault(words[1], {})[words[2]] = words[3]
        elif words[0] == "case" and len(words) == 2:
            case = {"name": words[1], "inputs": None, "fails": None, "passes": False, "edits": [],
                    "removed": [], "options": []}
            cases.append(case)
        elif case is None:
            raise InputError(f"{path}:{number}: '{line}' before the first case")
        elif words[0] in ("level", "inputs") and len(words) == 2:
            case["inputs"] = words[1]
        elif words[0] == "option" and len(words) == 2:
            case["options"].append("--" + words[1])
        elif words[0] == "fails":
            case["fails"] = line.split(None, 1)[1].strip()
        elif words[0] == "passes" and len(words) == 1:
            case["passes"] = True
        elif words[0] == "remove":
            case["removed"].append(words[1])
        elif words[0] == "edit":
            edit = {"input": words[1], "old": [], "new": []}
            case["edits"].append(edit)
        elif line[:2] in ("- ", "+ ") and edit is not None:
            edit["old" if line[0] == "-" else "new"].append(line[2:].strip())
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    return good, cases


def apply_edit(path, edit):
    lines = open(path).read().splitlines()
    stripped = [line.strip() for line in lines]
    size = len(edit["old"])
    places = [index for index in range(len(lines) - size + 1)
              if stripped[index:index + size] == edit["old"]]
    if len(places) != 1:
        raise InputError(f"edit of {edit['input']} matches {len(places)} places, not one")
    index = places[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index:index + size] = [indent + line for line in edit["new"]]
    open(path, "w").write("\n".join(lines) + "\n")


def level_command(level, inputs, lef, options=()):
    script = os.path.abspath(__file__)
    tables = ["--pin-table", inputs["pins"], "--spare-plan", inputs["spares"]]
    if level == "tile":
        return [sys.executable, script, "tile", "--floorplan-def", inputs["def"],
                "--placed-def", inputs["def"], "--lef", *lef, "--flow", inputs["flow"],
                "--slice-map", inputs["slices"],
                "--slice-figure", os.path.join(os.path.dirname(script), "slice_figure.py"), *tables,
                *options]
    if "map" in inputs:
        tables += ["--spare-map", inputs["map"]]
    return [sys.executable, script, "top", "--placed-def", inputs["def"],
            "--lef", *lef, inputs["lef"], "--flow", inputs["flow"], *tables, *options]


def selftest(arguments):
    try:
        good, cases = read_cases(arguments.cases)
    except InputError as error:
        print(f"FAIL selftest: {error}")
        return 1
    passed = 0
    failed = 0

    def outcome(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} selftest {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    for name, (level, keys) in INPUT_SETS.items():
        missing = sorted(keys - set(good.get(name, {})))
        if missing:
            outcome(False, f"{name}: no good {' '.join(missing)} in {arguments.cases}")
            good.pop(name, None)
            continue
        result = subprocess.run(level_command(level, good[name], arguments.lef),
                                capture_output=True, text=True, timeout=600)
        last = (result.stdout.strip().splitlines() or ["no output"])[-1]
        outcome(result.returncode == 0, f"good {name}: exit {result.returncode}, {last}")
        if result.returncode != 0:
            print(result.stdout, end="")

    for case in cases:
        name = case["name"]
        if case["inputs"] not in good or case["inputs"] not in INPUT_SETS \
                or bool(case["fails"]) == case["passes"]:
            outcome(False, f"{name}: no inputs, or not one of an expected item and passes")
            continue
        level = INPUT_SETS[case["inputs"]][0]
        folder = os.path.join(arguments.build, name)
        os.makedirs(folder, exist_ok=True)
        inputs = {}
        try:
            for key, path in good[case["inputs"]].items():
                inputs[key] = os.path.join(folder, os.path.basename(path))
                with open(path) as source, open(inputs[key], "w") as copy:
                    copy.write(source.read())
            for edit in case["edits"]:
                if edit["input"] not in inputs:
                    raise InputError(f"no input {edit['input']}")
                apply_edit(inputs[edit["input"]], edit)
            for key in case["removed"]:
                os.remove(inputs[key])
        except (InputError, OSError) as error:
            outcome(False, f"{name}: {error}")
            continue
        result = subprocess.run(level_command(level, inputs, arguments.lef, case["options"]),
                                capture_output=True, text=True, timeout=600)
        with open(os.path.join(folder, "fp_check.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if case["passes"]:
            faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
            last = (result.stdout.strip().splitlines() or ["no output"])[-1]
            outcome(result.returncode == 0 and not faults,
                    f"{name}: exit {result.returncode}, " + (faults[0] if faults else last))
            continue
        expected = f"FAIL {level} {case['fails']}:"
        seen = [line for line in result.stdout.splitlines() if line.startswith(expected)]
        outcome(result.returncode == 1 and bool(seen),
                f"{name}: exit {result.returncode}, "
                + (seen[0] if seen else f"no line starting '{expected}'"))

    print(f"fp_check selftest: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed design")
    levels = parser.add_subparsers(dest="level", required=True)

    tile = levels.add_parser("tile")
    tile.add_argument("--floorplan-def", required=True)
    tile.add_argument("--placed-def", required=True)
    tile.add_argument("--lef", nargs="+", required=True)
    tile.add_argument("--flow", nargs="+", required=True)
    tile.add_argument("--slice-map", required=True)
    tile.add_argument("--slice-figure", default="scripts/slice_figure.py")
    tile.add_argument("--pin-table", required=True)
    tile.add_argument("--spare-plan", required=True)
    tile.add_argument("--routed", action="store_true",
                      help="the DEF is the routed layout: utilization is given, not judged")

    top = levels.add_parser("top")
    top.add_argument("--placed-def", required=True)
    top.add_argument("--lef", nargs="+", required=True)
    top.add_argument("--flow", nargs="+", required=True)
    top.add_argument("--pin-table", required=True)
    top.add_argument("--spare-plan", required=True)
    top.add_argument("--spare-map",
                     help="mapping table of an ECO: the spares it uses are held to their rows")

    test = levels.add_parser("selftest")
    test.add_argument("--cases", required=True)
    test.add_argument("--lef", nargs="+", required=True)
    test.add_argument("--build", required=True)

    arguments = parser.parse_args()
    if arguments.level == "tile":
        return check_tile(arguments)
    if arguments.level == "top":
        return check_top(arguments)
    return selftest(arguments)


if __name__ == "__main__":
    sys.exit(main())
