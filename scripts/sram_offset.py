#!/usr/bin/env python3
# ============================================================================
# sram_offset.py : SRAM clock offsets of the final top in their window
# ============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^lane\s+sram\s+SS tile\s+SS early\s+FF tile\s+FF early\s*$")
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")
SUMMARY = re.compile(r"^(SS|FF): SRAM clock early by (-?[0-9.]+) to (-?[0-9.]+) ps$")


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} cannot be read: {error}")
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no table header on line 1")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or SUMMARY.match(line):
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}, line {number}: not understood: {line}")
        rows.append((match.group(2), float(match.group(4)), float(match.group(6))))
    return rows


def judge(rows, count, ss_window, ff_least):
    failures = []
    if len(rows) != count:
        failures.append(f"{len(rows)} SRAM clock pins reported, {count} expected")
    names = [name for name, _, _ in rows]
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.append(f"{name} reported more than once")
    for name, ss_early, ff_early in rows:
        if not ss_window[0] <= ss_early <= ss_window[1]:
            failures.append(f"{name}: SS early by {ss_early:.1f} ps, outside {ss_window[0]:g} to {ss_window[1]:g}")
        if ff_early < ff_least:
            failures.append(f"{name}: FF early by {ff_early:.1f} ps, under {ff_least:g}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--ss-window", type=float, nargs=2, default=[80.0, 100.0])
    parser.add_argument("--ff-least", type=float, default=40.0)
    args = parser.parse_args()

    try:
        rows = read_report(args.report)
    except ValueError as error:
        print(f"sram-offset: FAIL, {error}")
        return 1
    failures = judge(rows, args.count, args.ss_window, args.ff_least)
    if rows:
        print("sram-offset: SS early by {:.1f} to {:.1f} ps, FF early by {:.1f} to {:.1f} ps".format(
            min(row[1] for row in rows), max(row[1] for row in rows),
            min(row[2] for row in rows), max(row[2] for row in rows)))
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"sram-offset: FAIL, {len(failures)} findings in {args.report}")
        return 1
    print(f"sram-offset: PASS, {len(rows)} SRAM clock pins in the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
