#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a final DEF for the hand-off
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s*(?:\+\s*\w+\s*)*?\+\s*(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SPARE = re.compile(r"^spare_([A-Za-z]+\d+)_(\w+)$")
MAP_FIELDS = ["spare", "master", "function", "pin", "net"]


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


# ============================================================================
# Mapping table of an ECO
# ============================================================================

# One row for each pin of each used spare. The net is written without DEF
# escapes, and '-' stands for no net.
def read_spare_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read spare map {path}: {error.strerror}")
    header = None
    spares = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        try:
            values = [value.strip() for value in next(csv.reader([line], strict=True))]
        except csv.Error as error:
            raise ValueError(f"{path}:{number}: unparsed row '{line[:60]}' ({error})")
        if header is None:
            if values != MAP_FIELDS:
                raise ValueError(f"{path}:{number}: header is not {','.join(MAP_FIELDS)}")
            header = values
            continue
        if len(values) != len(MAP_FIELDS) or not all(values):
            raise ValueError(f"{path}:{number}: unparsed row '{line[:60]}'")
        name, master, function, pin, net = values
        if not SPARE.match(name):
            raise ValueError(f"{path}:{number}: {name} does not follow spare_<group>_<cell>")
        spare = spares.setdefault(name, {"master": master, "function": function, "pins": {}, "line": number})
        if (master, function) != (spare["master"], spare["function"]):
            raise ValueError(f"{path}:{number}: {name} has another master or function than on line "
                             f"{spare['line']}")
        if pin in spare["pins"]:
            raise ValueError(f"{path}:{number}: {name} {pin} listed twice")
        spare["pins"][pin] = None if net == "-" else net
    if header is None:
        raise ValueError(f"{path}: no header {','.join(MAP_FIELDS)}")
    if not spares:
        raise ValueError(f"{path}: no used spare")
    return spares


def main():
    parser = argparse.ArgumentParser(description="spare cell list of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-map", help="mapping table of the used spares of an ECO")
    arguments = parser.parse_args()
    try:
        spares = read_spares(arguments.def_file)
        used = read_spare_map(arguments.spare_map) if arguments.spare_map else {}
    except (OSError, ValueError) as error:
        print(f"spare list FAIL: {error}")
        return 1
    if not spares:
        print(f"spare list FAIL: no spare_* cell in {arguments.def_file}")
        return 1

    # Every used spare must be in the DEF with the table's master
    masters = {row[0]: row[1] for row in spares}
    wrong = []
    for name, spare in sorted(used.items()):
        if name not in masters:
            wrong.append(f"{name} not in the DEF")
        elif masters[name] != spare["master"]:
            wrong.append(f"{name} is {masters[name]}, not {spare['master']}")
    if wrong:
        print(f"spare list FAIL: {arguments.spare_map} against {arguments.def_file}: {'; '.join(wrong)}")
        return 1

    with open(arguments.out, "w") as out:
        out.write(f"# Spare cells of {arguments.level}, written by scripts/spare_list.py from its final DEF\n")
        out.write("# x_um, y_um: placement origin (lower left of the cell) from the die's lower left corner\n")
        if used:
            out.write(f"# use: function of a spare that the ECO uses ({len(used)} used, "
                      f"{len(spares) - len(used)} unused), from {arguments.spare_map}\n")
            out.write("name,type,x_um,y_um,orient,status,group,use\n")
        else:
            out.write("name,type,x_um,y_um,orient,status,group\n")
        writer = csv.writer(out, lineterminator="\n")
        for row in sorted(spares, key=lambda r: (r[6], r[0])):
            if used:
                row = row + [used[row[0]]["function"] if row[0] in used else ""]
            writer.writerow(row)
    groups = len({row[6] for row in spares})
    print(f"spare list: {len(spares)} cells in {groups} groups of {arguments.level} written to {arguments.out}")
    if used:
        print(f"spare list: {len(used)} used by the ECO of {arguments.spare_map}, "
              f"{len(spares) - len(used)} unused")
        used_types = Counter(row[1] for row in spares if row[0] in used)
        unused_types = Counter(row[1] for row in spares if row[0] not in used)
        print(f"  {'type':<24} {'used':>5} {'unused':>7}")
        for master in sorted(set(used_types) | set(unused_types)):
            print(f"  {master:<24} {used_types[master]:>5} {unused_types[master]:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
