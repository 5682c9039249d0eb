#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py : endpoint lists sorted into path classes
# ============================================================================

import argparse
import csv
import re
import sys
from collections import OrderedDict

# ----------------------------------------------------------------------------
# Class rules
# ----------------------------------------------------------------------------

# Each rule gives a class name, the levels it applies to, a pattern for the
# startpoint and one for the endpoint. The names are matched without the
# tile instance and the register suffix ("u_mul_b.b_q[2]/QN", "in_valid").
# A pin inside a tile is written "T/..." when the path leaves or enters that
# tile. The first rule that matches wins.
ANY = ("tile", "top", "flat")
TILE = ("tile",)
TOP = ("top", "flat")

RULES = [
    # Multiplier stages
    ("modmul stage 1, a_q/b_q to partial_q", ANY,
     r"u_mul_[ab]\.[ab]_q\b", r"u_mul_[ab]\.partial_q\b"),
    ("modmul stage 2, partial_q to product_r", ANY,
     r"u_mul_[ab]\.partial_q\b", r"u_mul_[ab]\.product_r\b"),
    ("modmul stage 3, product_r to factor_q", ANY,
     r"u_mul_[ab]\.product_r\b", r"u_mul_[ab]\.(factor_q|high_q|low_nonzero_q)\b"),
    ("modmul stage 4, factor_q to upper_r", ANY,
     r"u_mul_[ab]\.(factor_q|high_q)\b", r"u_mul_[ab]\.(upper_r|high_r|carry_r)\b"),
    ("modmul stage 6, carry_r to result_q", ANY,
     r"u_mul_[ab]\.(carry_r|high_r|upper_r)\b", r"u_mul_[ab]\.result_q\b"),

    # Tile control
    ("tile operand select into a_q/b_q", ANY,
     r"^(u_seq\.|stall_q|u_regs\.|in_pair_q|pair_d_q|prefix_q|level_q|u_mul_[ab]\.result_q)",
     r"^u_mul_[ab]\.[ab]_q\b"),
    ("tile exchange send, sequencer to exch_out_data", ANY,
     r"^(u_seq\.|stall_q)", r"^exch_out_data\b"),
    ("tile prefix write data, sequencer to prefix_wdata", ANY,
     r"^(u_seq\.|stall_q)", r"^prefix_wdata\b"),
    ("tile sequencer to clock-gate enables", ANY,
     r"^(u_seq\.|stall_q)", r"u_icg/ENA$"),

    # Tile ports against the tile's own constraints
    ("tile rst_n synchronous reset", TILE,
     r"^rst_n$", r"."),
    ("tile input port to clock-gate enable", TILE,
     r"^(in_valid|exch_in_l[123])\b", r"u_icg/ENA$"),
    ("tile lane inputs to port registers", TILE,
     r"^(in_valid|in_pair|out_stall|exch_in_l[123]|tile_id)\b", r"."),
    ("tile lane outputs", TILE,
     r".", r"^(out_valid|out_result|exch_out)\b[^/]*$"),
    ("tile scan_out", TILE,
     r".", r"^scan_out\b[^/]*$"),
    ("tile SRAM ports", TILE,
     r".", r"^(pair|prefix)_\w+(\[\d+\])?$"),
    ("tile SRAM read data", TILE,
     r"^(pair|prefix)_rdata\b", r"."),

    # Top stream ports
    ("s_axis_tvalid to feeder port clock-gate enable", TOP,
     r"^s_axis_tvalid$", r"^u_in_feeder\.u_port_gate\.u_icg/ENA$"),
    ("s_axis_tvalid to feeder and control state", TOP,
     r"^s_axis_tvalid$", r"^u_(in_feeder|ctrl|exchange)\."),
    ("s_axis_tdata/tlast to feeder port registers", TOP,
     r"^s_axis_t(data|last)\b", r"^u_in_feeder\.port_"),
    ("m_axis_tready to collector state and gate enables", TOP,
     r"^m_axis_tready$", r"^u_out_collector\."),
    ("m_axis_tready to control counters", TOP,
     r"^m_axis_tready$", r"^u_ctrl\."),

    # Top feeder, control, crossings and reset
    ("feeder port_data to noncanon_event", TOP,
     r"^u_in_feeder\.port_data\b", r"^u_in_feeder\.noncanon_event\b"),
    ("feeder reduction, port_data to lane registers", TOP,
     r"^u_in_feeder\.port_data\b", r"^u_in_feeder\.g_lane\[\d+\]\.pair\b"),
    ("u_ctrl.batches_loaded increment", TOP,
     r"^u_ctrl\.batches_loaded\b", r"^u_ctrl\.batches_loaded\b"),
    ("u_ctrl.batches_done increment", TOP,
     r"^u_ctrl\.batches_done\b", r"^u_ctrl\.batches_done\b"),
    ("configuration word to config_seed", TOP,
     r"^u_config_cdc\.dst_data\b", r"^u_ctrl\.config_"),
    ("core reset fan-out from core_rst_n", TOP,
     r"^u_ctrl\.core_rst_n\b", r"."),
    ("tile reset pipeline to tile rst_n", TOP,
     r"^u_ctrl\.tile_rst_n\b", r"."),

    # Paths through a tile's boundary
    ("tile out_valid into top control", TOP,
     r"^T/out_valid\b", r"^u_ctrl\."),
    ("tile out_valid into the collector", TOP,
     r"^T/out_valid\b", r"."),
    ("tile exch_out to hop and carry registers", TOP,
     r"^T/exch_out", r"."),
    ("tile out_result to the collector", TOP,
     r"^T/out_result\b", r"."),
    ("top to tile lane ports", TOP,
     r"^(?!T/)", r"^T/"),
    ("tile to top lane ports", TOP,
     r"^T/", r"^(?!T/)"),
]

OTHER = "other"

TILE_PREFIX = re.compile(r"^u_lane\[(\d+)\]\.u_tile/")
REGISTER_SUFFIX = re.compile(r"\$_\w+?_(?=/)")


def plain_name(name):
    lane = None
    match = TILE_PREFIX.match(name)
    if match:
        lane = int(match.group(1))
        name = name[match.end():]
    return lane, REGISTER_SUFFIX.sub("", name)


def classify(row):
    # A path out of a tile's timing view starts at its clock pin and is
    # named by the output pin it leaves by.
    start_lane, start = plain_name(row.get("through") or row["startpoint"])
    end_lane, end = plain_name(row["endpoint"])
    if start_lane is not None and start_lane != end_lane:
        start = "T/" + start
    if end_lane is not None and start_lane != end_lane:
        end = "T/" + end
    for name, levels, start_rule, end_rule in RULES:
        if row["level"] in levels and re.search(start_rule, start) and re.search(end_rule, end):
            return name
    return OTHER


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def value(row, key):
    text = row.get(key, "")
    return float(text) if text not in ("", None) else None


def cell(number, digits=1):
    return "-" if number is None else f"{number:.{digits}f}"


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                row["source"] = path
                rows.append(row)
    return rows


def build_classes(rows):
    classes = OrderedDict()
    for row in rows:
        row["class"] = classify(row)
        key = (row["level"], row["class"])
        classes.setdefault(key, []).append(row)
    return classes


# Paths from ports and through tile pins that are not the worst of their
# endpoint, kept where their class differs from the endpoint's own
def second_causes(worst_rows, interface_rows):
    primary = {(row["level"], row["endpoint"]): row["class"] for row in worst_rows}
    causes = OrderedDict()
    for row in interface_rows:
        row["class"] = classify(row)
        if primary.get((row["level"], row["endpoint"])) == row["class"]:
            continue
        causes.setdefault((row["level"], row["class"]), []).append(row)
    return causes


def print_second_causes(causes, period_change, out):
    out.write(f"\nSecond causes: paths from ports or through tile pins under the threshold, "
              f"behind a worse path of another class at the same endpoint\n\n")
    out.write(f"{'level':<6} {'class':<56} {'count':>6} {'worst':>8} {'at 800':>8}  worst path\n")
    for (level, name), members in sorted(causes.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        through = f" via {worst['through']}" if worst.get("through") else ""
        out.write(f"{level:<6} {name[:56]:<56} {len(members):>6} {float(worst['slack']):>8.1f} "
                  f"{float(worst['slack']) - period_change:>8.1f}  {worst['startpoint']}{through} -> {worst['endpoint']}\n")


def worst_parts(row):
    launch = value(row, "launch_clock")
    capture = value(row, "capture_clock")
    offset = capture - launch if launch is not None and capture is not None else None
    return {
        "start": value(row, "start_arrival"),
        "clock_to_q": value(row, "clock_to_q"),
        "logic": value(row, "logic"),
        "wire": value(row, "wire"),
        "launch": launch,
        "capture": capture,
        "offset": offset,
        "margin": value(row, "margin"),
    }


def print_tables(classes, period_change, out):
    ordered = sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1]))
    levels = OrderedDict()
    for (level, name), members in ordered:
        levels.setdefault(level, []).append((name, members))

    total = 0
    for level, entries in levels.items():
        count = sum(len(members) for _, members in entries)
        total += count
        out.write(f"\nLevel {level}: {count} endpoints\n\n")
        out.write(f"{'class':<72} {'count':>6} {'worst':>8} {'best':>8} {'at 800':>8}\n")
        for name, members in entries:
            slacks = [float(r["slack"]) for r in members]
            out.write(f"{name:<72} {len(members):>6} {min(slacks):>8.1f} {max(slacks):>8.1f} "
                      f"{min(slacks) - period_change:>8.1f}\n")

        out.write(f"\nLevel {level}: worst path of each class (ps)\n\n")
        out.write(f"{'class':<40} {'slack':>7} {'start':>7} {'launch':>7} {'clk-Q':>7} {'logic':>7} "
                  f"{'wire':>6} {'cells':>5} {'capture':>7} {'offset':>7} {'margin':>7}  path\n")
        for name, members in entries:
            worst = min(members, key=lambda r: float(r["slack"]))
            parts = worst_parts(worst)
            out.write(f"{name[:40]:<40} {float(worst['slack']):>7.1f} {cell(parts['start']):>7} "
                      f"{cell(parts['launch']):>7} {cell(parts['clock_to_q']):>7} {cell(parts['logic']):>7} "
                      f"{cell(parts['wire']):>6} {worst['cells']:>5} {cell(parts['capture']):>7} "
                      f"{cell(parts['offset']):>7} {cell(parts['margin']):>7}  "
                      f"{worst['startpoint']} -> {worst['endpoint']}\n")

    others = [row for (level, name), members in classes.items() if name == OTHER for row in members]
    out.write(f"\nEndpoints in class {OTHER}: {len(others)}\n")
    for row in sorted(others, key=lambda r: float(r["slack"])):
        out.write(f"  {row['level']:<5} {float(row['slack']):>8.2f}  {row['startpoint']} -> {row['endpoint']}\n")
    out.write(f"\nTotal: {total} endpoints in {len(classes)} classes by level\n")
    return total


def write_members(classes, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "startpoint", "slack", "level", "corner", "mode", "class"])
        for (level, name), members in classes.items():
            for row in members:
                writer.writerow([row["endpoint"], row["startpoint"], row["slack"], level,
                                 row["corner"], row["mode"], name])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sort endpoint lists into path classes.")
    parser.add_argument("lists", nargs="+", help="CSV files written by flow/common/endpoint_list.tcl")
    parser.add_argument("--period-change", type=float, default=143.0,
                        help="ps that the period shrinks by; slack at the new period is slack less this")
    parser.add_argument("--members", help="write every endpoint with its class to this CSV")
    args = parser.parse_args()

    rows = read_rows(args.lists)
    worst_rows = [row for row in rows if row.get("pass", "worst") == "worst"]
    interface_rows = [row for row in rows if row.get("pass") == "interface"]
    if not worst_rows:
        sys.exit("endpoint_classes: the lists hold no endpoint")
    classes = build_classes(worst_rows)
    total = print_tables(classes, args.period_change, sys.stdout)
    print_second_causes(second_causes(worst_rows, interface_rows), args.period_change, sys.stdout)
    if total != len(worst_rows):
        sys.exit(f"endpoint_classes: {len(worst_rows)} endpoints read but {total} classed")
    if args.members:
        write_members(classes, args.members)


if __name__ == "__main__":
    main()
