#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF into another
# ============================================================================

import argparse
import sys


def net_entries(path):
    # Text of each entry of the NETS section by net name, and the section's span
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError(f"no NETS section in {path}")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        if current is None:
            raise ValueError(f"{path}: unparsed line in NETS: {line[:60]}")
        entries[current].append(line)
    return lines, start, end, entries, order


def connections(entry):
    # ( instance pin ) pairs of a net entry, in order
    text = " ".join(line for line in entry if "ROUTED" not in line and not line.lstrip().startswith("NEW"))
    pairs = []
    for part in text.split("(")[1:]:
        words = part.split(")")[0].split()
        if len(words) == 2:
            pairs.append(tuple(words))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of one DEF into another")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        lines, start, end, base, order = net_entries(arguments.base)
        _, _, _, routed, _ = net_entries(arguments.routed)
    except (OSError, ValueError) as error:
        print(f"def splice FAIL: {error}")
        return 1

    # DEF escapes brackets in names; the list holds the database's names
    spliced, missing, unrouted = 0, [], []
    escaped = {name.replace("\\", ""): name for name in base}
    for name in names:
        key = escaped.get(name.replace("\\", ""))
        if key is None or key not in routed:
            missing.append(name)
            continue
        pins, new_pins = connections(base[key]), connections(routed[key])
        if pins != new_pins:
            missing.append(name + " (pins differ)")
            continue
        if len(pins) > 1 and not any("+ ROUTED" in line for line in routed[key]):
            unrouted.append(name)
            continue
        base[key] = routed[key]
        spliced += 1
    if missing or unrouted:
        print(f"def splice FAIL: {len(missing)} nets missing or changed in {arguments.routed}: {' '.join(missing[:8])}; "
              f"{len(unrouted)} unrouted: {' '.join(unrouted[:8])}")
        return 1

    body = []
    for name in order:
        body.extend(base[name])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"def splice PASS: {spliced} routed nets from {arguments.routed} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
