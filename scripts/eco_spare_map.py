#!/usr/bin/env python3
# ============================================================================
# eco_spare_map.py : spare mapping of a metal-only ECO
# ============================================================================

import argparse
import csv
import gzip
import importlib.util
import math
import random
import re
import sys

PATTERNS = 32768
TYPES = {
    "INV": "INVxp67", "NAND2": "NAND2xp5", "NOR2": "NOR2xp67", "NAND3": "NAND3x1", "NOR3": "NOR3x1",
    "AOI22": "AOI22xp5", "OAI22": "OAI22xp5", "AO22": "AO22x1", "AO21": "AO21x1", "OA21": "OA21x2",
    "BUF": "BUFx2", "SDFF": "SDFHx1",
}
OUTPUT_PIN = {"SDFF": "QN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIE|fakeram|gpe_tile)")


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            block = balanced(text, cell.end())
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
                body = balanced(block, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[cell.group(1)] = pins
    if not functions:
        raise MapError("no cell read from the Liberty files")
    return functions


def balanced(text, start):
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise MapError(f"no module {top} in {path}")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\)\s*;",
                             module.group(0), re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_placement(path):
    places = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise MapError(f"no placed component in {path}")
    return places


# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, functions, seed):
        self.instances = instances
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in instances.items():
            cell_pins = functions.get(cell, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if cell_pins.get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (cell, pins) in instances.items():
            if cell.startswith("SDF") or cell.startswith("DFF"):
                self.registers[re.sub(r"\$.*$", "", name)] = name
        self.state, self.values = {}, {}

    def register(self, name):
        if name not in self.registers:
            raise MapError(f"no register {name} in the netlist")
        return self.registers[name]

    def leaf(self, key):
        if key not in self.state:
            self.state[key] = self.random.getrandbits(PATTERNS)
        return self.state[key]

    def q(self, name):
        return self.leaf(self.register(name))

    def port(self, name):
        return self.leaf("port " + name)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.port(current)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            if SEQUENTIAL.match(cell):
                if cell.startswith("TIEHI"):
                    value = self.mask
                elif cell.startswith("TIELO"):
                    value = 0
                elif pin == "QN":
                    value = ~self.leaf(name) & self.mask
                elif pin == "Q":
                    value = self.leaf(name)
                else:
                    value = self.leaf(name + "/" + pin)
                self.values[current] = value
                stack.pop()
                continue
            cell_pins = self.functions[cell]
            inputs = [pins[p] for p in pins if p != pin and cell_pins.get(p, (None,))[0] == "input"]
            pending = [n for n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = cell_pins[pin][1].replace("!", "~").replace("*", "&").replace("+", "|")
            environment = {p: self.values[pins[p]] for p in pins
                           if p != pin and cell_pins.get(p, (None,))[0] == "input"}
            self.values[current] = eval(expression, {}, environment) & self.mask
            stack.pop()
        return self.values[net]

    def address(self, word):
        value = self.mask
        for bit in range(6):
            q = self.q(f"u_ahb_regs.data_address[{bit}]")
            value &= q if (word >> bit) & 1 else ~q
        return value & self.mask

    def evaluate(self, expression):
        names = {"R": self.q, "P": self.port, "ADDRESS": self.address}
        return eval(expression, {"__builtins__": {}}, names) & self.mask


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def bias_address(netlist):
    # Addresses 6 and 7 in half the patterns, so that the decodes are tried
    for bit in range(6):
        name = netlist.register(f"u_ahb_regs.data_address[{bit}]")
        chosen = netlist.random.getrandbits(PATTERNS)
        forced = netlist.mask if bit in (1, 2) else 0
        if bit == 0:
            forced = netlist.random.getrandbits(PATTERNS)
        netlist.state[name] = (forced & chosen) | (netlist.leaf(name) & ~chosen & netlist.mask)
    for bit in range(4):
        name = netlist.register(f"u_report_cdc.guard[{bit}]")
        netlist.state[name] = netlist.leaf(name) & netlist.random.getrandbits(PATTERNS) & netlist.random.getrandbits(PATTERNS)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def net_points(netlist, places, net):
    points = []
    for name, _ in [netlist.driver[net]] if net in netlist.driver else []:
        if name in places:
            points.append(places[name])
    for name, _ in netlist.loads.get(net, []):
        if name in places:
            points.append(places[name])
    return points


def nearest_net(netlist, places, candidates, spot):
    best = None
    for net in candidates:
        points = net_points(netlist, places, net)
        if not points:
            continue
        reach = min(distance(point, spot) for point in points)
        if best is None or reach < best[0] or (reach == best[0] and net < best[1]):
            best = (reach, net)
    return best[1] if best else None


def find_equal(netlist, expression, cache):
    if expression in cache:
        return cache[expression]
    target = netlist.evaluate(expression)
    if target in (0, netlist.mask):
        raise MapError(f"'{expression}' is constant on every pattern")
    found = [net for net in list(netlist.driver) if not net.startswith("spare_") and netlist.net(net) == target]
    cache[expression] = found
    return found


def main():
    parser = argparse.ArgumentParser(description="Map an ECO's logic onto spare cells")
    parser.add_argument("--logic", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--map", required=True)
    parser.add_argument("--reconnect", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (MapError, OSError) as error:
        print(f"spare map FAIL: {error}")
        return 1


def run(arguments):
    specification = importlib.util.spec_from_file_location("logic", arguments.logic)
    logic = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(logic)

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist, "gpe_top")
    places = read_placement(arguments.def_file)
    netlist = Netlist(instances, functions, arguments.seed)
    bias_address(netlist)

    # Spare plan: group, cell, master, site
    plan = {}
    with open(arguments.plan) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        plan[f"spare_{row['group']}_{row['cell']}"] = row
    free = {name: row for name, row in plan.items() if row["group"].startswith("b")}

    def master(kind):
        return f"{TYPES[kind]}_ASAP7_75t_{arguments.flavour}"

    def take(group, kind):
        choices = sorted(name for name, row in free.items()
                         if row["group"] == group and row["master"] == master(kind))
        if not choices:
            raise MapError(f"no free {master(kind)} left in spare group {group}")
        name = choices[0]
        del free[name]
        return name

    def centre(group):
        points = [(float(row["x_um"]), float(row["y_um"])) for row in plan.values() if row["group"] == group]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spares of each gate and flop
    used = {}
    signal_driver = {}
    for name, group, register, clock, next_signal, q_signal in logic.FLOPS:
        spare = take(group, "SDFF")
        used[spare] = {"master": master("SDFF"), "function": f"{register} register ({clock})", "pins": {},
                       "group": group}
        signal_driver[q_signal] = (spare, "QN")
    for group, kind, output, pins, function in logic.GATES:
        spare = take(group, kind)
        used[spare] = {"master": master(kind), "function": function, "pins": {}, "group": group}
        signal_driver[output] = (spare, OUTPUT_PIN.get(kind, "Y"))

    # Nets of release 1.3: pins, functions and the nets that cuts leave
    cache = {}
    reconnect = []
    cut_nets = {}
    for signal, (kind, *where), old_signal in logic.CUTS:
        if kind == "register":
            instance = netlist.register(where[0])
            pin = where[1]
        else:
            source = netlist.driver.get(where[0])
            if source is None:
                raise MapError(f"no driver of port {where[0]}")
            instance, pin = source[0], where[1]
        old_net = netlist.instances[instance][1].get(pin)
        if not old_net:
            raise MapError(f"{instance} has no net on {pin}")
        cut_nets[old_signal] = old_net
        reconnect.append((instance, pin, old_net, signal, f"{signal} replaces {old_signal}"))

    def tap(signal, spot, group):
        if signal in cut_nets:
            return cut_nets[signal]
        kind, *argument = logic.TAPS[signal]
        if kind == "pin":
            instance = netlist.register(argument[0])
            net = netlist.instances[instance][1].get(argument[1])
            if not net:
                raise MapError(f"{instance} has no net on {argument[1]}")
            return net
        if kind == "tie":
            return f"spare_{group}_{'high' if argument[0] else 'low'}"
        candidates = find_equal(netlist, argument[0], cache)
        if not candidates:
            raise MapError(f"no net of release 1.3 equals {signal}")
        return nearest_net(netlist, places, candidates, spot)

    def signal_net(signal, spare):
        if signal in signal_driver:
            return f"eco_{signal}"
        group = used[spare]["group"]
        return tap(signal, places.get(spare, centre(group)), group)

    for name, group, register, clock, next_signal, q_signal in logic.FLOPS:
        spare = signal_driver[q_signal][0]
        used[spare]["pins"]["D"] = signal_net(next_signal, spare)
        used[spare]["pins"]["QN"] = f"eco_{q_signal}"
    for group, kind, output, pins, function in logic.GATES:
        spare = signal_driver[output][0]
        for pin, signal in pins.items():
            used[spare]["pins"][pin] = signal_net(signal, spare)
        used[spare]["pins"][OUTPUT_PIN.get(kind, "Y")] = f"eco_{output}"

    # Clocks: the leaf of the domain whose driver is nearest
    leaves = {}
    for net in netlist.driver:
        match = re.match(r"^clknet_leaf_\d+_(clk|fclk)$", net)
        if match and net in netlist.driver:
            leaves.setdefault(match.group(1), []).append(net)
    for name, group, register, clock, next_signal, q_signal in logic.FLOPS:
        spare = signal_driver[q_signal][0]
        spot = places.get(spare, centre(group))
        best = min(leaves[clock], key=lambda net: (distance(places[netlist.driver[net][0]], spot), net))
        used[spare]["pins"]["CLK"] = best
        used[spare]["pins"]["SE"] = tap("scan_enable", spot, group)

    # Scan: fclk flops at the end of chain 32, ahead of its scan_en gate
    q_signals = {flop[0]: flop[5] for flop in logic.FLOPS}
    gate_name, order = logic.SCAN_FCLK_CHAIN
    gate_cell, gate_pins = netlist.instances[gate_name]
    scan_enable_nets = set(find_equal(netlist, logic.TAPS["scan_enable"][1], cache))
    chain_pins = [pin for pin, net in gate_pins.items()
                  if functions[gate_cell].get(pin, (None,))[0] == "input" and net not in scan_enable_nets]
    if len(chain_pins) != 1:
        raise MapError(f"{gate_name} has no single chain input")
    # The chain's last flop may reach the gate through repeaters. The spare
    # flops go between that flop and the first repeater, so that the
    # repeaters still drive the long wire to the scan output.
    cut_cell, cut_pin, chain_end = gate_name, chain_pins[0], gate_pins[chain_pins[0]]
    while True:
        source = netlist.driver.get(chain_end)
        if source is None:
            raise MapError(f"chain end {chain_end} has no driver")
        cell, pins = netlist.instances[source[0]]
        if not re.match(r"^(BUF|HB)", cell):
            break
        cut_cell, cut_pin, chain_end = source[0], "A", pins["A"]
    if not netlist.instances[source[0]][0].startswith("SDF"):
        raise MapError(f"chain 32 ends on {source[0]}, no scan flop")
    previous = chain_end
    for flop in order:
        spare = signal_driver[q_signals[flop]][0]
        used[spare]["pins"]["SI"] = previous
        previous = used[spare]["pins"]["QN"]
    reconnect.append((cut_cell, cut_pin, chain_end, previous[4:], "chain 32 ends on the ECO's fclk flops"))

    # Scan: clk flops into the clk chain hop whose ends are nearest the band
    clk_flops = [signal_driver[q_signals[flop]][0] for flop in logic.SCAN_CLK_HOP]
    spot = places[clk_flops[0]]
    best = None
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("SDF") or name.startswith("spare_") or not re.match(r"^clknet_leaf_\d+_clk$", pins.get("CLK", "")):
            continue
        source = netlist.driver.get(pins.get("SI"))
        if not source or source[1] != "QN":
            continue
        previous_cell, previous_pins = netlist.instances[source[0]]
        if not re.match(r"^clknet_leaf_\d+_clk$", previous_pins.get("CLK", "")):
            continue
        if name not in places or source[0] not in places:
            continue
        reach = distance(places[name], spot) + distance(places[source[0]], spot)
        if best is None or reach < best[0]:
            best = (reach, name, pins["SI"])
    if best is None:
        raise MapError("no clk chain hop found")
    _, hop_end, hop_net = best
    previous = hop_net
    for spare in clk_flops:
        used[spare]["pins"]["SI"] = previous
        previous = used[spare]["pins"]["QN"]
    reconnect.append((hop_end, "SI", hop_net, previous[4:], "clk chain takes the ECO's clk flops"))

    # Tables
    with open(arguments.map, "w", newline="") as handle:
        handle.write(f"# generated by scripts/eco_spare_map.py from {arguments.logic}, {arguments.netlist} and {arguments.plan}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["spare", "master", "function", "pin", "net"])
        for spare in sorted(used):
            for pin in sorted(used[spare]["pins"]):
                writer.writerow([spare, used[spare]["master"], used[spare]["function"], pin, used[spare]["pins"][pin]])
    with open(arguments.reconnect, "w", newline="") as handle:
        handle.write(f"# generated by scripts/eco_spare_map.py from {arguments.logic} and {arguments.netlist}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "pin", "old_net", "net", "reason"])
        for instance, pin, old_net, signal, reason in reconnect:
            writer.writerow([instance, pin, old_net, f"eco_{signal}", reason])
    flops = sum(1 for spare in used if used[spare]["master"].startswith("SDF"))
    print(f"spare map PASS: {len(used)} spares ({flops} flops, {len(used) - flops} gates), "
          f"{len(reconnect)} reconnected pins, {arguments.map}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
