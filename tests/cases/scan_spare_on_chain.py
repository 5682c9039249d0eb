# ============================================================================
# scan_spare_on_chain.py : tile netlist with a chain flop named as a spare
# ============================================================================

# Usage: python3 tests/cases/scan_spare_on_chain.py NETLIST OUTPUT
# Flop 100 of chain 1 is renamed spare_t99_sdff0, so the tracer must stop
# chain 1 there and keep the other chains.

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

text = open(sys.argv[1]).read()
matches = list(INSTANCE.finditer(text))
by_scan_input = {}
for index, match in enumerate(matches):
    pins = dict(PIN.findall(match.group(3)))
    if "SI" in pins:
        by_scan_input[pins["SI"]] = (index, pins["QN"])

net = "scan_in[1]"
for _ in range(100):
    if net not in by_scan_input:
        sys.exit(f"chain 1 ends before flop 100 at {net}")
    index, net = by_scan_input[net]

match = matches[index]
name = match.group(2)
body = match.group(0).replace(f" {name} ", " spare_t99_sdff0 ", 1)
if body == match.group(0):
    sys.exit(f"{name}: instance name not found")
text = text[:match.start()] + body + text[match.end():]

with open(sys.argv[2], "w") as handle:
    handle.write(text)
print(f"{name} -> spare_t99_sdff0")
