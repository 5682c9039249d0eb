# ============================================================================
# scan_bench.py : scan chain tracer and shift testbench writer
# ============================================================================

import argparse
import gzip
import os
import re
import sys

# The mapping table reader of the spare list
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_list


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(;|\n)',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clock_gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = Cell(argument)
                cells[argument] = cell
            elif kind == "pin" and cell is not None and len(stack) == 3:
                pin = argument
        elif match.group("close"):
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and len(stack) == 2:
                pin = None
        elif match.group("name") and cell is not None:
            name = match.group("name")
            value = match.group("value").strip('"')
            if name == "clock_gating_integrated_cell" and len(stack) == 2:
                cell.clock_gate = True
            elif pin is not None and len(stack) == 3:
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
            elif stack[-1] == "ff" and name == "next_state":
                cell.next_state = value


def evaluate(expression, values):
    """Liberty boolean expression with ! * + ^ and parentheses."""
    text = expression.replace("!", " not ").replace("*", " and ")
    text = text.replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b",
                  lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                  else repr(bool(values[m.group(1)])), text)
    return bool(eval(text, {"__builtins__": {}}))


def classify(cell):
    """('buffer', input, 0|1), ('flop', 1 if QN-like), ('clock_gate',),
    ('enable_gate', inputs) or None."""
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    inputs = [pin for pin, way in cell.directions.items() if way == "input"]
    if cell.clock_gate:
        return ("clock_gate",)
    if cell.next_state is not None:
        if "SI" not in inputs or "SE" not in inputs or len(outputs) != 1:
            return None
        inversion = None
        for data in (0, 1):
            for scan in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({"SE": 1, "SI": scan, "D": data})
                state = evaluate(cell.next_state, values)
                flip = int(state != bool(scan))
                if inversion not in (None, flip):
                    return None
                inversion = flip
        function = cell.functions.get(outputs[0], "")
        if re.fullmatch(r"\s*\w+\s*", function):
            return ("flop", inversion)
        if re.fullmatch(r"\s*!\s*\w+\s*", function):
            return ("flop", inversion ^ 1)
        return None
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        low = evaluate(cell.functions[outputs[0]], {inputs[0]: 0})
        high = evaluate(cell.functions[outputs[0]], {inputs[0]: 1})
        if (low, high) == (False, True):
            return ("buffer", inputs[0], 0)
        if (low, high) == (True, False):
            return ("buffer", inputs[0], 1)

    # A two-input gate that passes one input while the other is 1, as the
    # chain end gates with scan_en
    if len(inputs) == 2 and len(outputs) == 1 and outputs[0] in cell.functions:
        function = cell.functions[outputs[0]]
        for enable, data in (inputs, inputs[::-1]):
            try:
                passes = all(evaluate(function, {enable: 1, data: value}) == bool(value) for value in (0, 1))
            except KeyError:
                break
            if passes:
                return ("enable_gate", tuple(inputs))
    return None


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|(?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>\S)",
    re.S)

BEHAVIOURAL = {"always", "always_ff", "always_comb", "initial", "function",
               "task", "generate", "specify", "primitive"}
DECLARATIONS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.behavioural = False


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group("escaped") is not None:
            tokens.append(("id", match.group("escaped")))
        elif match.group("const"):
            tokens.append(("const", match.group("const")))
        elif match.group("word"):
            tokens.append(("id", match.group("word")))
        elif match.group("number"):
            tokens.append(("num", match.group("number")))
        elif match.group("punct"):
            tokens.append(("p", match.group("punct")))
    return tokens


def constant_expression(tokens):
    text = "".join(value for _, value in tokens)
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        raise NetlistError(f"range {text} is not a constant")
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "eof":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        """[msb:lsb] as a pair, or None where no range follows."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = []
        while self.peek()[1] not in (":", "]"):
            left.append(self.take())
        if self.peek()[1] == "]":
            self.take("]")
            index = constant_expression(left)
            return (index, index)
        self.take(":")
        right = []
        while self.peek()[1] != "]":
            right.append(self.take())
        self.take("]")
        return (constant_expression(left), constant_expression(right))

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            token = self.take()
            if token[1] in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.port_list(module)
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in ("function", "task"):
                module.behavioural = True
                self.skip_to("end" + token[1])
            elif token[1] in ("input", "output", "inout"):
                self.take()
                self.declaration(module, token[1])
            elif token[1] in DECLARATIONS:
                self.take()
                self.declaration(module, None)
            elif token[1] == "assign":
                self.take()
                self.assignment(module)
            elif token[1] in BEHAVIOURAL or module.behavioural:
                module.behavioural = True
                self.take()
            elif token[0] == "id" and self.peek(1)[0] == "id" and self.peek(2)[1] == "(":
                self.instance(module)
            elif token[0] == "id" and self.peek(1)[1] == "#":
                self.instance(module)
            else:
                module.behavioural = True
                self.take()

    def port_list(self, module):
        self.take("(")
        direction = None
        width = None
        while True:
            token = self.take()
            if token[1] == ")":
                return
            if token[1] in ("input", "output", "inout"):
                direction = token[1]
                width = None
            elif token[1] in DECLARATIONS or token[1] == "signed":
                continue
            elif token[1] == "[":
                self.position -= 1
                width = self.range()
            elif token[0] == "id":
                module.ports.append(token[1])
                if direction is not None:
                    module.directions[token[1]] = direction
                    module.ranges[token[1]] = width

    def declaration(self, module, direction):
        width = None
        while True:
            token = self.peek()
            if token[1] in DECLARATIONS or token[1] == "signed":
                self.take()
            elif token[1] == "[":
                width = self.range()
            elif token[0] == "id":
                self.take()
                if direction is not None:
                    module.directions[token[1]] = direction
                if direction is not None or token[1] not in module.ranges:
                    module.ranges[token[1]] = width
                if self.peek()[1] == "[":
                    module.behavioural = True
                if self.peek()[1] == "=":
                    module.behavioural = True
                    self.skip_to(";")
                    return
            elif token[1] == ",":
                self.take()
            elif token[1] == ";":
                self.take()
                return
            else:
                module.behavioural = True
                self.skip_to(";")
                return

    def expression(self):
        """A list of bit references, most significant first."""
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator[1] == "}":
                    return bits
                if separator[1] != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near '{separator[1]}'")
        if token[0] == "const":
            size, _, value = token[1].partition("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b" or not size:
                raise NetlistError(f"{self.path}: constant {token[1]} is not sized binary")
            digits = digits.rjust(int(size), "0")
            return [("const", digit) for digit in digits]
        if token[0] == "id":
            if self.peek()[1] == "[":
                selected = self.range()
                return [("net", token[1], "select", selected)]
            return [("net", token[1], "whole", None)]
        raise NetlistError(f"{self.path}: unexpected '{token[1]}' in a connection")

    def assignment(self, module):
        while True:
            left = self.expression()
            self.take("=")
            start = self.position
            try:
                right = self.expression()
                if self.peek()[1] not in (",", ";"):
                    raise NetlistError("not a plain connection")
            except NetlistError:
                self.position = start
                module.behavioural = True
                self.skip_to(";")
                return
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression()
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_verilog(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(tokenize(text), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def bit_range(width):
    if width is None:
        return [None]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Design:
    def __init__(self, modules, cells, top=None, used=()):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.used = set(used)
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.drivers = {}
        self.loads = {}
        self.by_name = {}
        self.hierarchy = {name for name, module in modules.items()
                          if not module.behavioural and name not in cells}

    def expand(self, module, reference):
        if reference[0] == "const":
            return [reference]
        _, name, mode, selected = reference
        if mode == "select":
            return [("net", name, index) for index in bit_range(selected)]
        if name not in module.ranges:
            raise NetlistError(f"{module.name}: net {name} is not declared")
        return [("net", name, index) for index in bit_range(module.ranges[name])]

    def pin_width(self, cell, pin):
        if cell in self.modules and cell not in self.cells:
            target = self.modules[cell]
            if pin not in target.directions:
                raise NetlistError(f"module {cell} has no port {pin}")
            return bit_range(target.ranges.get(pin))
        return [None]

    def pin_direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell].directions.get(pin)
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return None

    def connectivity(self, name):
        """Driver of every bit in a module: port, pin or assignment."""
        if name in self.drivers:
            return self.drivers[name], self.loads[name]
        module = self.modules[name]
        drivers = {}
        loads = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for index in bit_range(module.ranges.get(port)):
                    drivers[("net", port, index)] = ("port", port, index)
        for left, right in module.assigns:
            left_bits = [bit for ref in left for bit in self.expand(module, ref)]
            right_bits = [bit for ref in right for bit in self.expand(module, ref)]
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{name}: assignment widths differ")
            for target, source in zip(left_bits, right_bits):
                drivers[target] = ("assign", source)
        for cell, instance, connections in module.instances:
            for pin, references in connections.items():
                bits = [bit for ref in references for bit in self.expand(module, ref)]
                if not bits:
                    continue
                indices = self.pin_width(cell, pin)
                if len(bits) != len(indices):
                    raise NetlistError(f"{name}: {instance}.{pin} has {len(bits)} bits, "
                                       f"the pin has {len(indices)}")
                direction = self.pin_direction(cell, pin)
                for bit, index in zip(bits, indices):
                    if direction == "output":
                        drivers[bit] = ("pin", cell, instance, pin, index, connections)
                    elif direction == "input":
                        loads.setdefault(bit, []).append((cell, instance, pin, index))
        self.drivers[name] = drivers
        self.loads[name] = loads
        return drivers, loads

    def spare(self, name, instance):
        """A spare cell of module name that the mapping table does not use."""
        if not is_spare(instance):
            return False
        return name != self.top or instance.lstrip("\\") not in self.used

    def trace(self, top, port, index, through, used_flops=None):
        """Walk back from a port bit of the top to an input port of the top.

        through is 'scan' (buffers, inverters, scan flops) or 'clock'
        (buffers, inverters, clock gates). Returns (source port bit, flops,
        inversions, last cell seen) and raises NetlistError where the walk
        stops on anything else. The used spare flops met are appended to
        used_flops.
        """
        path = []
        module = self.modules[top]
        bit = ("net", port, index)
        flops = 0
        inversions = 0
        seen = set()
        while True:
            key = (tuple(instance for _, instance, _ in path), module.name, bit)
            if key in seen:
                raise NetlistError(f"loop at {self.describe(path, bit)}")
            seen.add(key)
            if bit[0] == "const":
                raise NetlistError(f"tied to {bit[1]} at {self.describe(path, None)}")
            drivers, _ = self.connectivity(module.name)
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"{self.describe(path, bit)} has no driver")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                if not path:
                    return (driver[1], driver[2], flops, inversions)
                parent, instance, connections = path.pop()
                references = connections.get(driver[1], [])
                bits = [b for ref in references for b in self.expand(parent, ref)]
                indices = bit_range(module.ranges.get(driver[1]))
                if not bits:
                    raise NetlistError(f"{instance}.{driver[1]} is not connected")
                bit = bits[indices.index(driver[2])]
                module = parent
                continue
            _, cell, instance, pin, pin_index, connections = driver
            if cell in self.hierarchy:
                path.append((module, instance, connections))
                module = self.modules[cell]
                bit = ("net", pin, pin_index)
                continue
            kind = self.kinds.get(cell)
            if kind is None:
                raise NetlistError(f"{self.describe(path, bit)} is driven by {instance} ({cell})")
            if self.spare(module.name, instance):
                raise NetlistError(f"{self.describe(path, bit)} is driven by spare {instance}")
            if kind[0] == "buffer":
                inversions ^= kind[2]
                source_pin = kind[1]
            elif kind[0] == "flop" and through == "scan":
                flops += 1
                if used_flops is not None and is_spare(instance):
                    used_flops.append(instance.lstrip("\\"))
                inversions ^= kind[1]
                source_pin = "SI"
            elif kind[0] == "clock_gate" and through == "clock":
                source_pin = "CLK"
            elif kind[0] == "enable_gate" and through == "scan" and not path:
                source_pin = None
                for enable_pin in kind[1]:
                    references = connections.get(enable_pin, [])
                    bits = [b for ref in references for b in self.expand(module, ref)]
                    if len(bits) == 1 and self.driven_by_port(module, bits[0], "scan_en"):
                        source_pin = [pin for pin in kind[1] if pin != enable_pin][0]
                        break
                if source_pin is None:
                    raise NetlistError(f"{self.describe(path, bit)} is driven by {instance} ({cell}), "
                                       "which scan_en does not enable")
            else:
                raise NetlistError(f"{self.describe(path, bit)} is driven by {instance} ({cell})")
            references = connections.get(source_pin, [])
            bits = [b for ref in references for b in self.expand(module, ref)]
            if len(bits) != 1:
                raise NetlistError(f"{instance}.{source_pin} is not connected")
            bit = bits[0]

    def driven_by_port(self, module, bit, port):
        """True where only buffers and assignments lie between the top's port and bit."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit[0] != "net":
                return False
            drivers, _ = self.connectivity(module.name)
            driver = drivers.get(bit)
            if driver is None:
                return False
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return driver[1] == port
            _, cell, instance, pin, pin_index, connections = driver
            kind = self.kinds.get(cell)
            if kind is None or kind[0] != "buffer" or kind[2] != 0:
                return False
            references = connections.get(kind[1], [])
            bits = [b for ref in references for b in self.expand(module, ref)]
            if len(bits) != 1:
                return False
            bit = bits[0]
        return False

    @staticmethod
    def describe(path, bit):
        prefix = ".".join(instance for _, instance, _ in path)
        if bit is None:
            return prefix or "top"
        name = bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"
        return f"{prefix}.{name}" if prefix else name

    def scan_flops(self, name, memo=None, spares=False):
        """Scan flops in a module and the modules below it, the spare flops
        alone if spares is set."""
        memo = {} if memo is None else memo
        if name in memo:
            return memo[name]
        count = 0
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.hierarchy:
                count += self.scan_flops(cell, memo, spares)
            elif (self.kinds.get(cell) or (None,))[0] == "flop" and self.spare(name, instance) == spares:
                count += 1
        memo[name] = count
        return count

    def clock_ports(self, top):
        """Input ports of the top that reach a scan flop's clock pin."""
        found = set()
        for port, direction in self.modules[top].directions.items():
            if direction != "input":
                continue
            for index in bit_range(self.modules[top].ranges.get(port)):
                if self.reaches_clock(top, ("net", port, index)):
                    found.add(port)
        return sorted(found)

    def reaches_clock(self, top, start):
        """Forward walk through buffers, inverters, clock gates and ports."""
        stack = [(top, start)]
        seen = set()
        while stack:
            name, bit = stack.pop()
            if (name, bit) in seen:
                continue
            seen.add((name, bit))
            module = self.modules[name]
            _, loads = self.connectivity(name)
            for left, right in module.assigns:
                right_bits = [b for ref in right for b in self.expand(module, ref)]
                left_bits = [b for ref in left for b in self.expand(module, ref)]
                for target, source in zip(left_bits, right_bits):
                    if source == bit:
                        stack.append((name, target))
            for cell, instance, pin, index in loads.get(bit, []):
                if cell in self.hierarchy:
                    stack.append((cell, ("net", pin, index)))
                    continue
                kind = self.kinds.get(cell)
                if kind is None:
                    continue
                if kind[0] == "flop" and pin == "CLK":
                    return True
                output = None
                if kind[0] == "buffer" and pin == kind[1]:
                    output = [p for p, d in self.cells[cell].directions.items() if d == "output"][0]
                elif kind[0] == "clock_gate" and pin == "CLK":
                    output = [p for p, d in self.cells[cell].directions.items() if d == "output"][0]
                if output is None:
                    continue
                if name not in self.by_name:
                    self.by_name[name] = {owner: connections
                                          for _, owner, connections in module.instances}
                for ref in self.by_name[name][instance].get(output, []):
                    for target in self.expand(module, ref):
                        stack.append((name, target))
        return False


# Spare cells are tied off and belong to no chain.
def is_spare(instance):
    return instance.lstrip("\\").startswith("spare_")


# ----------------------------------------------------------------------------
# Testbench files
# ----------------------------------------------------------------------------

# Clock ports that the shift bench drives, each with its own scan_en check
SHIFT_CLOCKS = ("clk", "fclk")


def port_width(module, port):
    width = module.ranges.get(port)
    return 1 if width is None else abs(width[0] - width[1]) + 1


def write_bench(design, top, chains, traces, clocks, build):
    module = design.modules[top]
    lengths = ", ".join(str(trace[0]) for trace in traces)
    parities = ", ".join(str(trace[1]) for trace in traces)
    bound = design.scan_flops(top)
    with open(os.path.join(build, "scan_config.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int FLOPS = {bound};\n")
        handle.write(f"localparam int TRACED_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam int TRACED_PARITY [CHAINS] = '{{{parities}}};\n")

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_en":
            connections.append(f".{port}(scan_en)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({port_width(module, port)}'d0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(build, "scan_dut.svh"), "w") as handle:
        handle.write(f"{top} dut (\n  ")
        handle.write(",\n  ".join(connections))
        handle.write("\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("--spare-map")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        modules = {}
        for path in [arguments.netlist] + arguments.extra:
            for name, module in read_verilog(path).items():
                if name in modules and not module.behavioural:
                    raise NetlistError(f"module {name} is defined twice")
                modules.setdefault(name, module)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        top = modules[arguments.top]
        if top.behavioural:
            raise NetlistError(f"{arguments.top} is not a gate-level netlist")

        # Used spares of an ECO, which must be cells of the top with the
        # table's masters
        used = {}
        if arguments.spare_map:
            try:
                used = spare_list.read_spare_map(arguments.spare_map)
            except ValueError as error:
                raise NetlistError(str(error))
            masters = {instance.lstrip("\\"): cell for cell, instance, _ in top.instances}
            for name, spare in sorted(used.items()):
                if name not in masters:
                    raise NetlistError(f"{arguments.spare_map}: {name} is not in {arguments.top}")
                if masters[name] != spare["master"]:
                    raise NetlistError(f"{arguments.spare_map}: {name} is {masters[name]}, "
                                       f"not {spare['master']}")
        design = Design(modules, cells, arguments.top, used)

        # Every instance needs a model. Cells without pins (fill, decap,
        # taps) get an empty one.
        models = set()
        for path in arguments.models:
            with open(path) as handle:
                models.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
        missing = set()
        empty = set()
        for module in modules.values():
            for cell, _, connections in module.instances:
                if cell in modules or cell in models:
                    continue
                if any(connections.values()):
                    missing.add(cell)
                else:
                    empty.add(cell)
        if missing:
            raise NetlistError("no model for " + " ".join(sorted(missing)))
        with open(os.path.join(arguments.build, "scan_empty_cells.v"), "w") as handle:
            for cell in sorted(empty):
                handle.write(f"module {cell} ();\nendmodule\n")

        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in top.directions:
                raise NetlistError(f"{arguments.top} has no port {port}")
        for port in ("scan_in", "scan_out"):
            if port_width(top, port) != arguments.chains:
                raise NetlistError(f"{port} is {port_width(top, port)} bits wide, "
                                   f"expected {arguments.chains}")
        if design.scan_flops(arguments.top) == 0:
            raise NetlistError("no scan flops")
        clocks = design.clock_ports(arguments.top)
        if not clocks:
            raise NetlistError("no input port reaches a scan flop clock")
        for clock in clocks:
            if clock not in SHIFT_CLOCKS:
                raise NetlistError(f"{clock} reaches a scan flop clock, and the bench shifts only "
                                   f"{' and '.join(SHIFT_CLOCKS)}")
    except (NetlistError, RecursionError) as error:
        print(f"scan: {error}")
        return 2

    # Chains from the netlist
    traces = []
    chained = {}
    for chain in range(arguments.chains):
        index = bit_range(top.ranges.get("scan_out"))[::-1][chain]
        used_flops = []
        try:
            port, source, flops, inversions = design.trace(arguments.top, "scan_out", index, "scan",
                                                           used_flops)
            expected = ("scan_in", bit_range(top.ranges.get("scan_in"))[::-1][chain])
            if (port, source) != expected:
                raise NetlistError(f"starts at {port}[{source}] after {flops} flops")
            traces.append((flops, inversions))
            chained.update((name, chain) for name in used_flops)
            print(f"trace chain {chain:2d}: {flops} flops, parity {inversions}")
        except NetlistError as error:
            traces.append((-1, -1))
            print(f"trace chain {chain:2d}: {error}")

    write_bench(design, arguments.top, arguments.chains, traces, clocks, arguments.build)
    print(f"trace clocks: {' '.join(clocks)}, scan flops {design.scan_flops(arguments.top)}, "
          f"spare flops {design.scan_flops(arguments.top, spares=True)} (off the chains)")
    if arguments.spare_map:
        flops = sorted(name for name in used if (design.kinds.get(masters[name]) or (None,))[0] == "flop")
        places = [f"{name} on chain {chained[name]}" if name in chained else f"{name} on no chain"
                  for name in flops]
        print(f"trace spare map: {arguments.spare_map}, used spares {len(used)}, "
              f"scan flops among them {len(flops)}{': ' if places else ''}{', '.join(places)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
