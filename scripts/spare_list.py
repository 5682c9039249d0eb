#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a final DEF for the hand-off
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s*(?:\+\s*\w+\s*)*?\+\s*(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SPARE = re.compile(r"^spare_([A-Za-z]+\d+)_(\w+)$")


def read_spares(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    units = int(units.group(1))

    # A component may span lines up to its semicolon
    spares = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- spare_"):
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise ValueError(f"{path}: unread component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        group = SPARE.match(name)
        if not group:
            raise ValueError(f"{path}: {name} does not follow spare_<group>_<cell>")
        spares.append([name, master, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient, status,
                       group.group(1)])
    return spares


def main():
    parser = argparse.ArgumentParser(description="spare cell list of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        spares = read_spares(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"spare list FAIL: {error}")
        return 1
    if not spares:
        print(f"spare list FAIL: no spare_* cell in {arguments.def_file}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(f"# Spare cells of {arguments.level}, written by scripts/spare_list.py from its final DEF\n")
        out.write("# x_um, y_um: placement origin (lower left of the cell) from the die's lower left corner\n")
        out.write("name,type,x_um,y_um,orient,status,group\n")
        for row in sorted(spares, key=lambda r: (r[6], r[0])):
            out.write(",".join(row) + "\n")
    groups = len({row[6] for row in spares})
    print(f"spare list: {len(spares)} cells in {groups} groups of {arguments.level} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
