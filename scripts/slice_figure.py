#!/usr/bin/env python3
# ============================================================================
# slice_figure.py : share of slice registers on their sites
# ============================================================================
import argparse
import math
import re
import sys


def read_placements(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"slice_figure: no COMPONENTS in {path}")
    places = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) \S+", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "").split("$", 1)[0]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            places.setdefault(name, None)
    return places


def read_map(path):
    sites = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("register,"):
            continue
        fields = line.split(",")
        if len(fields) != 3:
            sys.exit(f"slice_figure: unreadable map line '{line}'")
        sites.append((fields[0], float(fields[1]), float(fields[2])))
    if not sites:
        sys.exit(f"slice_figure: no sites in {path}")
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("map")
    parser.add_argument("--limit", type=float, default=95.0)
    parser.add_argument("--within", type=float, default=2.0)
    arguments = parser.parse_args()

    places = read_placements(arguments.layout)
    sites = read_map(arguments.map)

    near = 0
    misses = []
    for name, x, y in sites:
        place = places.get(name)
        if place is None:
            misses.append((name, "missing or unplaced"))
            continue
        distance = math.hypot(place[0] - x, place[1] - y)
        if distance <= arguments.within:
            near += 1
        else:
            misses.append((name, f"{distance:.2f} um off"))

    share = 100.0 * near / len(sites)
    print(f"slice registers: {len(sites)}, within {arguments.within:g} um: {near}")
    for name, reason in misses[:10]:
        print(f"  {name}: {reason}")
    print(f"FIGURE slice_within_2um {share:.1f}")
    if share < arguments.limit:
        print(f"slice_figure: FAIL, {share:.1f}% is below {arguments.limit:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
