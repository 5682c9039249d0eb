#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of standard cells in a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import spare_list

LIMIT_PERCENT = 28.0

# ASAP7 masters end in the flavour suffix
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.IGNORECASE)

# Spare cells are tied off until an ECO uses them, and are counted apart.
# The spares that an ECO's mapping table names are logic cells.
SPARE = "spare_"

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


class NetlistError(Exception):
    pass


# Verilog netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path, used):
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"module {name} has no header")
        masters = Counter()
        for statement in body[header_end + 1:].split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            master = words[0].lstrip("\\")
            if master in VERILOG_KEYWORDS or master.startswith("`"):
                continue
            if "(" not in statement:
                raise NetlistError(f"module {name}: unparsed statement '{' '.join(words[:4])}'")
            instance = words[1].lstrip("\\")
            if instance in used:
                used[instance].append(master)
            elif instance.startswith(SPARE):
                master = SPARE + master
            masters[master] += 1
        modules[name] = masters
    if not modules:
        raise NetlistError("no module found")
    return modules


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(tops)}: give --top")
    return tops[0]


def flatten(modules, name, factor, leaves, stack):
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    for master, count in modules[name].items():
        if master in modules:
            flatten(modules, master, factor * count, leaves, stack + [name])
        else:
            leaves[master] += factor * count


# DEF

def read_def(path, used):
    leaves = Counter()
    inside = False
    declared = None
    for line in open(path, encoding="utf-8", errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            break
        if inside and words[0] == "-":
            if len(words) < 3:
                raise NetlistError(f"unparsed component line '{line.strip()}'")
            if words[1] in used:
                used[words[1]].append(words[2])
            spare = SPARE if words[1].startswith(SPARE) and words[1] not in used else ""
            leaves[spare + words[2]] += 1
    if declared is None:
        raise NetlistError("no COMPONENTS section")
    if sum(leaves.values()) != declared:
        raise NetlistError(f"COMPONENTS declares {declared} and lists {sum(leaves.values())}")
    return leaves


# Count and report

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    parser.add_argument("netlist", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    parser.add_argument("--spare-map", help="mapping table of the spares that an ECO uses")
    arguments = parser.parse_args()

    try:
        table = spare_list.read_spare_map(arguments.spare_map) if arguments.spare_map else {}
        used = {name: [] for name in table}
        if arguments.netlist.endswith(".def"):
            leaves = read_def(arguments.netlist, used)
        else:
            modules = read_verilog(arguments.netlist, used)
            leaves = Counter()
            flatten(modules, top_module(modules, arguments.top), 1, leaves, [])
        wrong = [f"{name} is {' '.join(found) or 'missing'}, not {table[name]['master']}"
                 for name, found in sorted(used.items()) if found != [table[name]["master"]]]
        if wrong:
            raise NetlistError(f"used spares of {arguments.spare_map}: {'; '.join(wrong)}")
    except (OSError, ValueError, NetlistError) as error:
        print(f"SLVT FAIL {arguments.netlist}: {error}")
        return 2

    flavours = Counter()
    macros = Counter()
    physical = 0
    spares = 0
    for master, count in leaves.items():
        found = FLAVOUR.search(master)
        if master.startswith(SPARE):
            spares += count
        elif not found:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[found.group(1)] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"SLVT FAIL {arguments.netlist}: no standard cell found")
        return 2

    share = 100.0 * flavours["SL"] / cells
    print(f"netlist          {arguments.netlist}")
    print(f"logic cells      {cells}")
    for flavour in ("SL", "L", "R", "SRAM"):
        print(f"  {flavour:<14} {flavours[flavour]:>8}  {100.0 * flavours[flavour] / cells:6.2f} %")
    print(f"physical cells   {physical} (fill, tap, decap; not counted)")
    print(f"spare cells      {spares} (tie cells included; not counted)")
    if used:
        print(f"used spares      {len(used)} (in the logic cells, from {arguments.spare_map})")
    for master, count in sorted(macros.items()):
        print(f"macro            {master} x {count} (not counted)")

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT {verdict} share {share:.2f} % limit {arguments.limit:.2f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
