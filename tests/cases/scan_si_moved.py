# ============================================================================
# scan_si_moved.py : tile netlist with one scan input moved
# ============================================================================

# Usage: python3 tests/cases/scan_si_moved.py NETLIST OUTPUT
# Flop 100 of chain 1 takes its scan input from flop 50 of chain 2, so
# scan_out[1] carries the tail of chain 2 and the head of chain 1 is lost.

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def chain_order(instances, start, count):
    by_scan_input = {}
    for index, (_, _, pins) in enumerate(instances):
        if "SI" in pins:
            by_scan_input[pins["SI"]] = index
    order = []
    net = start
    while len(order) < count:
        if net not in by_scan_input:
            sys.exit(f"chain from {start} ends after {len(order)} flops")
        index = by_scan_input[net]
        order.append(index)
        net = instances[index][2]["QN"]
    return order


text = open(sys.argv[1]).read()
matches = list(INSTANCE.finditer(text))
instances = [(m.group(1), m.group(2), dict(PIN.findall(m.group(3)))) for m in matches]

victim = chain_order(instances, "scan_in[1]", 100)[-1]
source = chain_order(instances, "scan_in[2]", 50)[-1]

match = matches[victim]
old_pin = f".SI({instances[victim][2]['SI']})"
new_pin = f".SI({instances[source][2]['QN']})"
body = match.group(0)
if body.count(old_pin) != 1:
    sys.exit(f"{instances[victim][1]}: SI connection not found once")
text = text[:match.start()] + body.replace(old_pin, new_pin) + text[match.end():]

with open(sys.argv[2], "w") as handle:
    handle.write(text)
print(f"{instances[victim][1]}: {old_pin} -> {new_pin}")
