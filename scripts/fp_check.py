#!/usr/bin/env python3
# ============================================================================
# fp_check.py : placed floorplan and scan chains against the specification
# ============================================================================
import argparse
import math
import os
import re
import subprocess
import sys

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
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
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

    scan_flops = {name for name, component in design.components.items()
                  if "SI" in library.macros.get(component["master"], Macro("")).pins}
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
    run("placed utilization", check_placed_utilization, placed, library, flow)
    run("pin sides", check_pin_sides, placed, TILE_PIN_SIDES)
    run("clock pins at the middle", check_middle_pins, placed, ["clk"])
    run("routing layers (flow)", check_flow_layers, library, flow, top_layer)
    run("routing layers (signal pins and wires)", check_signal_layers, placed, library, top_layer)
    run("routing layers (supply)", check_supply_layers, placed, library, top_layer)
    run("scan chains", check_scan_chains, placed, library)
    report.run("slice registers", check_slices, arguments.placed_def, arguments.slice_map,
               arguments.slice_figure)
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
    if arguments.frozen_def:
        check_change(report, arguments, design, library)
    return report.close()


# ============================================================================
# Layout change against the frozen top
# ============================================================================

# A port added by a layout change goes at one end of its group, on the
# group's layer and shape and one pitch beyond its last pin.
PIN_GROUPS = {
    "irq": ("AHB-Lite", r"fclk|frst_n|h\w+(\[\d+\])?"),
}


class BoxIndex:
    """Boxes binned by y, for overlap queries on a whole top."""

    BIN = 2000

    def __init__(self):
        self.bins = {}

    def add(self, key, box):
        for number in range(box[1] // self.BIN, (box[3] - 1) // self.BIN + 1):
            self.bins.setdefault(number, []).append((key, box))

    def overlapping(self, box):
        found = {}
        for number in range(box[1] // self.BIN, (box[3] - 1) // self.BIN + 1):
            for key, other in self.bins.get(number, []):
                if overlap_area(box, other) > 0:
                    found[key] = other
        return found


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0


def is_filler(library, component):
    master = library.macros.get(component["master"])
    if master is None:
        raise InputError(f"no LEF for {component['master']}")
    return master.cell_class.startswith("CORE SPACER")


def pins_by_name(design):
    return {unescape(name): pin for name, pin in design.pins.items()}


def check_new_pins(report, frozen, design, expected):
    frozen_pins = pins_by_name(frozen)
    pins = pins_by_name(design)
    added = sorted(set(pins) - set(frozen_pins))
    removed = sorted(set(frozen_pins) - set(pins))
    report.item("new pins", added == sorted(expected) and not removed,
                f"added {' '.join(added) or 'none'} (expected {' '.join(sorted(expected)) or 'none'}), "
                f"{len(removed)} frozen pins removed" + (f" ({' '.join(removed[:5])})" if removed else ""))


def group_line(frozen, pattern):
    """Layer, shape, edge and pin centres along the edge of a frozen pin group."""
    die = die_box(frozen)
    members = []
    for name, pin in pins_by_name(frozen).items():
        if pin["use"] in ("POWER", "GROUND") or not re.fullmatch(pattern, name):
            continue
        boxes = pin_box(pin)
        if len(boxes) != 1:
            raise InputError(f"frozen pin {name} has {len(boxes)} shapes")
        members.append((name, boxes[0]))
    if len(members) < 2:
        raise InputError(f"{len(members)} frozen pins match {pattern}")
    layers = {box[0] for _, box in members}
    shapes = {(box[3] - box[1], box[4] - box[2]) for _, box in members}
    edges = {edge_of(box, die, frozen.units) for _, box in members}
    if len(layers) != 1 or len(shapes) != 1 or len(edges) != 1 or None in edges:
        raise InputError(f"the frozen pins of {pattern} differ in layer, shape or edge")
    edge = edges.pop()
    along = 1 if edge in ("north", "south") else 2
    across = 2 if along == 1 else 1
    line = {box[across] + box[across + 2] for _, box in members}
    if len(line) != 1:
        raise InputError(f"the frozen pins of {pattern} are not in one line")
    centres = sorted(((box[along] + box[along + 2]) / 2, name) for name, box in members)
    steps = [round(b[0] - a[0]) for a, b in zip(centres, centres[1:])]
    pitch = max(set(steps), key=steps.count)
    return {"layer": layers.pop(), "shape": shapes.pop(), "edge": edge, "along": along,
            "across": across, "line": line.pop(), "centres": centres, "pitch": pitch}


def check_new_pin_layers(report, frozen, design, names):
    pins = pins_by_name(design)
    faults = []
    texts = []
    for name in names:
        if name not in PIN_GROUPS:
            faults.append(f"no pin group for {name}")
            continue
        label, pattern = PIN_GROUPS[name]
        group = group_line(frozen, pattern)
        if name not in pins:
            faults.append(f"no pin {name}")
            continue
        boxes = pin_box(pins[name])
        layer, x1, y1, x2, y2 = boxes[0]
        shape = (x2 - x1, y2 - y1)
        texts.append(f"{name} on {layer}, {um(design, shape[0]):.3f} x {um(design, shape[1]):.3f} um")
        if len(boxes) != 1 or layer != group["layer"] or shape != group["shape"]:
            faults.append(f"{name} is not on {group['layer']} with the "
                          f"{um(frozen, group['shape'][0]):.3f} x {um(frozen, group['shape'][1]):.3f} um "
                          f"shape of the {label} pins")
    report.item("new pin layer", not faults and bool(texts),
                "; ".join(texts or ["no new pin"]) + (f" ({'; '.join(faults)})" if faults else ""))


def check_new_pin_positions(report, frozen, design, names):
    pins = pins_by_name(design)
    faults = []
    texts = []
    for name in names:
        if name not in PIN_GROUPS:
            faults.append(f"no pin group for {name}")
            continue
        label, pattern = PIN_GROUPS[name]
        group = group_line(frozen, pattern)
        if name not in pins:
            faults.append(f"no pin {name}")
            continue
        box = pin_box(pins[name])[0]
        along, across = group["along"], group["across"]
        centre = (box[along] + box[along + 2]) / 2
        (first, first_name), (last, last_name) = group["centres"][0], group["centres"][-1]
        ends = {first - group["pitch"]: first_name, last + group["pitch"]: last_name}
        axis = "x" if along == 1 else "y"
        texts.append(f"{name} at {axis} {um(design, centre):.3f} um, {label} pins from "
                     f"{um(frozen, first):.3f} to {um(frozen, last):.3f} um at a pitch of "
                     f"{um(frozen, group['pitch']):.3f} um on the {group['edge']} edge")
        if box[across] + box[across + 2] != group["line"]:
            faults.append(f"{name} is not in line with the {label} pins")
        elif centre not in ends:
            faults.append(f"{name} is not one pitch beyond {first_name} or {last_name}")
    report.item("new pin position", not faults and bool(texts),
                "; ".join(texts or ["no new pin"]) + (f" ({'; '.join(faults)})" if faults else ""))


def check_frozen_pins(report, frozen, design):
    pins = pins_by_name(design)
    changed = []
    kept = 0
    for name, pin in sorted(pins_by_name(frozen).items()):
        if name not in pins:
            continue
        if pins[name]["ports"] != pin["ports"]:
            changed.append(name)
        else:
            kept += 1
    report.item("frozen pins", not changed and kept > 0,
                f"{kept} of {len(frozen.pins)} in place with their shapes"
                + (f", changed: {' '.join(changed[:5])}" if changed else ""))


def placement(component):
    return (component["master"], component["x"], component["y"], component["orient"])


def check_frozen_instances(report, frozen, design, library):
    missing = []
    changed = []
    count = 0
    for name, component in frozen.components.items():
        if is_filler(library, component):
            continue
        count += 1
        now = design.components.get(name)
        if now is None:
            missing.append(unescape(name))
        elif placement(now) != placement(component):
            changed.append(f"{unescape(name)} {' '.join(str(value) for value in placement(now))}")
    if count == 0:
        raise InputError(f"{frozen.path} has no instances")
    report.item("frozen instances", not missing and not changed,
                f"{count - len(missing) - len(changed)} of {count} with their master, place and orientation"
                + (f", missing: {' '.join(missing[:4])}" if missing else "")
                + (f", changed: {'; '.join(changed[:4])}" if changed else ""))


def new_instances(frozen, design, library):
    return [component for name, component in design.components.items()
            if name not in frozen.components and not is_filler(library, component)]


# Fillers are matched by master, place and orientation, since a refill can
# rename them.
def check_fillers(report, frozen, design, library):
    frozen_fillers = {placement(c): c for c in frozen.components.values() if is_filler(library, c)}
    fillers = {placement(c): c for c in design.components.values() if is_filler(library, c)}
    removed = [frozen_fillers[key] for key in frozen_fillers.keys() - fillers.keys()]
    added = [fillers[key] for key in fillers.keys() - frozen_fillers.keys()]

    cells = BoxIndex()
    for component in new_instances(frozen, design, library):
        cells.add(component["name"], component_box(design, library, component))
    freed = BoxIndex()
    for component in removed:
        freed.add(component["name"], component_box(frozen, library, component))

    stray = [unescape(c["name"]) for c in removed
             if not cells.overlapping(component_box(frozen, library, c))]
    outside = []
    for component in added:
        box = component_box(design, library, component)
        covered = sum(overlap_area(box, other) for other in freed.overlapping(box).values())
        if covered != overlap_area(box, box):
            outside.append(unescape(component["name"]))
    report.item("fillers", not stray and not outside,
                f"{len(frozen_fillers) - len(removed)} of {len(frozen_fillers)} kept, {len(removed)} removed, "
                f"{len(added)} added"
                + (f"; removed with no new cell over them: {' '.join(stray[:4])}" if stray else "")
                + (f"; added outside the removed ones: {' '.join(outside[:4])}" if outside else ""))


def check_new_instances(report, frozen, design, library):
    index = BoxIndex()
    for name, component in design.components.items():
        index.add(name, component_box(design, library, component))
    cells = new_instances(frozen, design, library)
    overlaps = []
    for component in cells:
        box = component_box(design, library, component)
        others = [unescape(name) for name in index.overlapping(box) if name != component["name"]]
        if others:
            overlaps.append(f"{unescape(component['name'])} on {' '.join(others[:2])}")
    names = sorted(unescape(component["name"]) for component in cells)
    listed = " ".join(names[:6]) + (" ..." if len(names) > 6 else "")
    report.item("new instances", not overlaps,
                f"{len(cells)} placed" + (f" ({listed})" if names else "")
                + f", {len(overlaps)} overlapping another instance"
                + (f" ({'; '.join(overlaps[:3])})" if overlaps else ""))


def check_change(report, arguments, design, library):
    try:
        frozen = read_def(arguments.frozen_def)
    except InputError as error:
        report.item("frozen layout", False, str(error))
        return
    report.run("new pins", check_new_pins, frozen, design, arguments.new_pins)
    report.run("new pin layer", check_new_pin_layers, frozen, design, arguments.new_pins)
    report.run("new pin position", check_new_pin_positions, frozen, design, arguments.new_pins)
    report.run("frozen pins", check_frozen_pins, frozen, design)
    report.run("frozen instances", check_frozen_instances, frozen, design, library)
    report.run("fillers", check_fillers, frozen, design, library)
    report.run("new instances", check_new_instances, frozen, design, library)


# ============================================================================
# Self-test on bad inputs
# ============================================================================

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
            case = {"name": words[1], "level": None, "fails": None, "edits": [], "removed": []}
            cases.append(case)
        elif case is None:
            raise InputError(f"{path}:{number}: '{line}' before the first case")
        elif words[0] == "level":
            case["level"] = words[1]
        elif words[0] == "fails":
            case["fails"] = line.split(None, 1)[1].strip()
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


# The eco level is the top check of a changed layout against its frozen one.
ECO_SELFTEST_PINS = ["irq"]
REPORT_LEVELS = {"tile": "tile", "top": "top", "eco": "top"}


def level_command(level, inputs, lef):
    script = os.path.abspath(__file__)
    if level == "tile":
        return [sys.executable, script, "tile", "--floorplan-def", inputs["def"],
                "--placed-def", inputs["def"], "--lef", *lef, "--flow", inputs["flow"],
                "--slice-map", inputs["slices"],
                "--slice-figure", os.path.join(os.path.dirname(script), "slice_figure.py")]
    command = [sys.executable, script, "top", "--placed-def", inputs["def"],
               "--lef", *lef, inputs["lef"], "--flow", inputs["flow"]]
    if level == "eco":
        command += ["--frozen-def", inputs["frozen"], "--new-pins", *ECO_SELFTEST_PINS]
    return command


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

    for level in ("tile", "top", "eco"):
        if level not in good:
            outcome(False, f"{level}: no good inputs in {arguments.cases}")
            continue
        result = subprocess.run(level_command(level, good[level], arguments.lef),
                                capture_output=True, text=True, timeout=600)
        last = (result.stdout.strip().splitlines() or ["no output"])[-1]
        outcome(result.returncode == 0, f"good {level}: exit {result.returncode}, {last}")
        if result.returncode != 0:
            print(result.stdout, end="")

    for case in cases:
        name = case["name"]
        if case["level"] not in good or not case["fails"]:
            outcome(False, f"{name}: no level or expected item")
            continue
        folder = os.path.join(arguments.build, name)
        os.makedirs(folder, exist_ok=True)
        inputs = {}
        try:
            for key, path in good[case["level"]].items():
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
        result = subprocess.run(level_command(case["level"], inputs, arguments.lef),
                                capture_output=True, text=True, timeout=600)
        with open(os.path.join(folder, "fp_check.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        expected = f"FAIL {REPORT_LEVELS.get(case['level'], case['level'])} {case['fails']}:"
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

    top = levels.add_parser("top")
    top.add_argument("--placed-def", required=True)
    top.add_argument("--lef", nargs="+", required=True)
    top.add_argument("--flow", nargs="+", required=True)
    top.add_argument("--frozen-def")
    top.add_argument("--new-pins", nargs="*", default=[])

    test = levels.add_parser("selftest")
    test.add_argument("--cases", required=True)
    test.add_argument("--lef", nargs="+", required=True)
    test.add_argument("--build", required=True)

    arguments = parser.parse_args()
    if arguments.level == "top" and arguments.new_pins and not arguments.frozen_def:
        parser.error("--new-pins needs --frozen-def")
    if arguments.level == "tile":
        return check_tile(arguments)
    if arguments.level == "top":
        return check_top(arguments)
    return selftest(arguments)


if __name__ == "__main__":
    sys.exit(main())
