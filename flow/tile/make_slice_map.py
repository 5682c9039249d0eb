#!/usr/bin/env python3
# ============================================================================
# make_slice_map.py : slice register sites from the tile floorplan
# ============================================================================
import re
import sys

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Multiplier columns from west to east, as a share of the band width. Each
# entry is one stage; its registers stand in adjacent columns, bit 0 at the
# bottom, and each word of a register array gets a column of its own. Stages
# that a depth leaves out (product_r, high_r, upper_r, carry_r) are simply
# not found.
MULTIPLIER_STAGES = [
    (0.00, ["a_q", "b_q"]),
    (0.40, ["partial_q"]),
    (0.58, ["product_r"]),
    (0.70, ["high_q", "factor_q", "low_nonzero_q"]),
    (0.82, ["high_r", "upper_r", "carry_r"]),
    (0.95, ["result_q"]),
]

# Multiplier A takes the north half of the core, B the south half, and both
# span this share of the core width. A stage that would reach into the
# columns of the one before moves east.
MULTIPLIERS = [("u_mul_a", "north"), ("u_mul_b", "south")]
BAND_WEST = 0.20
BAND_EAST = 0.85

# Exchange port registers: register pattern (bit in the first group, or a
# fixed bit), port, edge. Each bit sits in the rows next to its edge, under
# its own pin.
EXCHANGE = [
    (r"exchange_in\[1\]\.value\[(\d+)\]", "exch_in_l1", "north"),
    (r"exchange_in\[2\]\.value\[(\d+)\]", "exch_in_l2", "north"),
    (r"exchange_in\[3\]\.value\[(\d+)\]", "exch_in_l3", "north"),
    (r"exch_out_data\[(\d+)\]", "exch_out", "south"),
    (r"exch_out_valid()", "exch_out", "south", 64),
]

# Room kept for one scan flop (SDFHx3 is 1.458 um wide) and between columns
FLOP_SITES = 28
COLUMN_PITCH_SITES = 35

# Exchange registers stay within this many rows of their edge
EDGE_ROWS = 10
SIDE_SHIFTS = [0] + [sign * step for step in range(1, 25) for sign in (-1, 1)]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def register_name(instance):
    return instance.split("$", 1)[0]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(count), int(step), orient))
    rows.sort()
    components = {}
    fixed = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = unescape(match.group(1)), match.group(2)
        components[name] = master
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if place and "FIXED" in entry:
            fixed.append((int(place.group(1)), int(place.group(2)), master))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)", entry)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if match and place:
                pins[unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
    return units, rows, components, fixed, pins


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

class Rows:
    def __init__(self, rows, fixed, widths):
        self.rows = rows
        self.step = rows[0][3]
        self.taken = {index: [] for index in range(len(rows))}
        for x, y, master in fixed:
            for index, row in enumerate(rows):
                if row[0] == y:
                    self.taken[index].append((x, x + widths.get(master, self.step * 2)))

    def free(self, index, x0, x1):
        return all(x1 <= a or x0 >= b for a, b in self.taken[index])

    def place(self, index, x, width):
        """Nearest free site to x in row index, searching outward by sites."""
        y, row_x, count, step, orient = self.rows[index]
        site = round((x - row_x) / step)
        for offset in range(0, count):
            for candidate in (site + offset, site - offset):
                x0 = row_x + candidate * step
                if candidate < 0 or candidate + width // step > count:
                    continue
                if self.free(index, x0, x0 + width):
                    self.taken[index].append((x0, x0 + width))
                    return x0, y
        raise SystemExit(f"make_slice_map: row {index} is full")


def columns_of(components, register):
    """Bits of a register by column: one column, or one for each word."""
    pattern = re.escape(register) + r"((?:\[\d+\])*)"
    columns = {}
    for instance in components:
        name = register_name(instance)
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        indexes = [int(index) for index in re.findall(r"\d+", match.group(1))]
        word, bit = (indexes[0], indexes[1]) if len(indexes) == 2 else (0, indexes[0] if indexes else 0)
        columns.setdefault(word, {})[bit] = name
    return [[bits[bit] for bit in sorted(bits)] for word, bits in sorted(columns.items())]


def bits_of(components, pattern):
    found = {}
    for instance in components:
        name = register_name(instance)
        match = re.fullmatch(pattern, name)
        if match:
            found[int(match.group(1) or 0)] = name
    return sorted(found.items())


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_slice_map.py FLOORPLAN.def > slice_map.csv")
    path = sys.argv[1]
    units, rows, components, fixed, pins = read_def(path)
    step = rows[0][3]
    # Taps are the only fixed cells of the floorplan; 0.108 um wide.
    rows_map = Rows(rows, fixed, {"TAPCELL_ASAP7_75t_R": 2 * step})
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[1] + row[2] * row[3] for row in rows)
    core_y0 = rows[0][0]
    core_y1 = rows[-1][0] + (rows[1][0] - rows[0][0])
    width = core_x1 - core_x0
    flop = FLOP_SITES * step
    pitch = COLUMN_PITCH_SITES * step

    sites = []
    half = len(rows) // 2

    for module, side in MULTIPLIERS:
        first_row, last_row = (half, len(rows) - 1) if side == "north" else (0, half - 1)
        center_row = (first_row + last_row + 1) // 2
        band_x0 = core_x0 + BAND_WEST * width
        band_x1 = core_x0 + BAND_EAST * width
        next_x = band_x0
        for share, names in MULTIPLIER_STAGES:
            column_x = max(next_x, band_x0 + share * (band_x1 - band_x0))
            for name in names:
                for bits in columns_of(components, f"{module}.{name}"):
                    start = max(first_row, center_row - len(bits) // 2)
                    if start + len(bits) - 1 > last_row:
                        raise SystemExit(f"make_slice_map: {module}.{name} does not fit its band")
                    for offset, register in enumerate(bits):
                        x, y = rows_map.place(start + offset, column_x, flop)
                        sites.append((register, x, y))
                    column_x += pitch
                    next_x = column_x

    for pattern, port, edge, *fixed_bit in EXCHANGE:
        bits = bits_of(components, pattern)
        edge_rows = range(len(rows) - 1, half, -1) if edge == "north" else range(0, half)
        for bit, register in bits:
            bit = fixed_bit[0] if fixed_bit else bit
            pin = pins.get(f"{port}[{bit}]")
            if pin is None:
                raise SystemExit(f"make_slice_map: no placed pin {port}[{bit}]")
            # Nearest rows to the edge first, then sideways along the edge,
            # since pins near a corner crowd onto the same clamped site.
            placed = False
            for shift in SIDE_SHIFTS:
                for index in list(edge_rows)[:EDGE_ROWS]:
                    y, row_x, count, row_step, orient = rows[index]
                    site = round((pin[0] - flop / 2 - row_x) / row_step) + shift * FLOP_SITES
                    site = min(max(site, 0), count - FLOP_SITES)
                    x0 = row_x + site * row_step
                    if rows_map.free(index, x0, x0 + flop):
                        rows_map.taken[index].append((x0, x0 + flop))
                        sites.append((register, x0, y))
                        placed = True
                        break
                if placed:
                    break
            if not placed:
                raise SystemExit(f"make_slice_map: no room for {register}")

    if not sites:
        raise SystemExit("make_slice_map: no slice register found")

    print(f"# generated by flow/tile/make_slice_map.py from {path.split('/')[-1]}")
    print(f"# core {core_x0 / units:.3f} {core_y0 / units:.3f} {core_x1 / units:.3f} {core_y1 / units:.3f}")
    print("register,x,y")
    for register, x, y in sites:
        print(f"{register},{x / units:.3f},{y / units:.3f}")


if __name__ == "__main__":
    main()
