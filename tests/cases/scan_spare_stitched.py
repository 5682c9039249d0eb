# ============================================================================
# scan_spare_stitched.py : tile netlist with two spare flops stitched in
# ============================================================================

# Usage: python3 tests/cases/scan_spare_stitched.py NETLIST OUTPUT
# spare_t99_sdff0 goes ahead of the first flop of chain 1 and spare_t98_sdff0
# ahead of that of chain 2, each on clk and scan_en with D tied low.
# tests/cases/scan_spare_map.csv lists only spare_t99_sdff0, so with that
# table chain 1 must trace one flop longer and chain 2 must stop at the
# unlisted spare.

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
SPARES = {1: "t99", 2: "t98"}
MASTER = "SDFHx1_ASAP7_75t_R"

text = open(sys.argv[1]).read()
matches = list(INSTANCE.finditer(text))
if not matches:
    sys.exit(f"{sys.argv[1]}: no instance found")

# Chain heads
edits = []
for chain, group in SPARES.items():
    port = f"scan_in[{chain}]"
    heads = [match for match in matches if SCAN_INPUT.findall(match.group(3)) == [port]]
    if len(heads) != 1:
        sys.exit(f"{port} reaches {len(heads)} scan inputs, expected 1")
    edits.append((heads[0], port, group))

# The chain heads take the spare outputs
for match, port, group in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    body = match.group(0).replace(f".SI({port})", f".SI(spare_{group}_scan)")
    text = text[:match.start()] + body + text[match.end():]

# Spare flops and their output nets, ahead of the first instance
cells = [f" wire spare_{group}_scan;\n" for group in SPARES.values()]
for chain, group in SPARES.items():
    cells.append(f" {MASTER} spare_{group}_sdff0 (.CLK(clk),\n"
                 f"    .D(1'b0),\n"
                 f"    .QN(spare_{group}_scan),\n"
                 f"    .SE(scan_en),\n"
                 f"    .SI(scan_in[{chain}]));\n")
first = matches[0].start()
text = text[:first] + "".join(cells) + text[first:]

with open(sys.argv[2], "w") as handle:
    handle.write(text)
for match, port, group in edits:
    print(f"{port} -> spare_{group}_sdff0 -> {match.group(2)}")
