#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : new logic of a resynthesized netlist, as Tcl
# ============================================================================

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def output_pins(lef_files):
    outputs = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            bits = [name]
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\b", text, re.M):
        raise NetlistError(f"{path} has assign statements, which this reader does not take")

    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    return inputs, outputs, cells


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def extract(inputs, outputs, cells, directions, new_registers, kept_nets, new_ports):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            raise NetlistError(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if pin in directions[master]:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    chosen = set(new_registers)
    boundary = {}
    clocks = {}
    pending = []
    for register in new_registers:
        master, pins = cells[register]
        for pin, net in pins.items():
            if pin in directions[master]:
                continue
            if pin == "CLK":
                clocks[register] = net
            else:
                pending.append(net)
    roots = []
    for net in kept_nets:
        roots.append(("net", net))
        pending.append(net)
    for port in new_ports:
        roots.append(("port", port))
        pending.append(port)

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net in ("1'b0", "1'b1"):
            raise NetlistError(f"constant {net} in the new logic")
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if name in chosen:
            continue
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", name, pin)
            continue
        chosen.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in directions[master]:
                pending.append(input_net)

    # Nets inside the new logic: driven by a chosen cell
    internal = {net for net, (name, pin) in drivers.items() if name in chosen}
    return chosen, boundary, clocks, roots, internal


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(handle, cells, chosen, boundary, clocks, roots, internal):
    handle.write("# Generated by scripts/eco_cones.py from the resynthesized netlist.\n")
    handle.write("# Cell: name, master, clock net or {}, then pin and net pairs.\n")
    handle.write("set eco_cells {\n")
    for name in sorted(chosen):
        master, pins = cells[name]
        pairs = []
        for pin, net in sorted(pins.items()):
            if name in clocks and pin == "CLK":
                continue
            if net in internal or net in boundary:
                pairs.append(f"{pin} {tcl_word(net)}")
        clock = tcl_word(clocks.get(name, ""))
        handle.write(f"  {{{tcl_word(name)} {master} {clock} {{{' '.join(pairs)}}}}}\n")
    handle.write("}\n\n")
    handle.write("# Boundary net: kind (port or register), port or register name, pin.\n")
    handle.write("set eco_boundary {\n")
    for net in sorted(boundary):
        kind, name, pin = boundary[net]
        handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
    handle.write("}\n\n")
    handle.write("set eco_roots {\n")
    for kind, name in roots:
        handle.write(f"  {{{kind} {tcl_word(name)}}}\n")
    handle.write("}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of new registers, kept nets and new ports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="glob patterns of the new registers")
    parser.add_argument("--nets", nargs="*", default=[], help="glob patterns of kept nets")
    parser.add_argument("--ports", nargs="*", default=[], help="new output ports")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    try:
        inputs, outputs, cells = read_netlist(arguments.netlist)
        directions = output_pins(arguments.lef)
        registers = sorted(name for name, (master, pins) in cells.items()
                           if SEQUENTIAL.match(master)
                           and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
        for pattern in arguments.registers:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
                raise NetlistError(f"no register matches {pattern}")
        nets = set()
        for master, pins in cells.values():
            nets.update(pins.values())
        kept = sorted(net for net in nets
                      if any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.nets))
        for pattern in arguments.nets:
            if not any(fnmatch.fnmatchcase(net, pattern) for net in kept):
                raise NetlistError(f"no net matches {pattern}")
        for port in arguments.ports:
            if port not in outputs:
                raise NetlistError(f"no output port {port}")
        chosen, boundary, clocks, roots, internal = extract(
            inputs, outputs, cells, directions, registers, kept, arguments.ports)
    except (NetlistError, OSError, KeyError) as error:
        print(f"eco cones FAIL: {error}")
        return 1

    with open(arguments.tcl, "w") as handle:
        write_tcl(handle, cells, chosen, boundary, clocks, roots, internal)
    logic = len(chosen) - len(registers)
    print(f"eco cones: {len(registers)} registers, {logic} gates, {len(boundary)} boundary nets, "
          f"{len(roots)} roots")
    return 0


if __name__ == "__main__":
    sys.exit(main())
