# ============================================================================
# netlist_drop_ports.py : turn output ports of a netlist into wires
# ============================================================================
import re
import sys


# The scan outputs are stitched in the netlist and tied off in the RTL, so
# the equivalence check takes them off both sides.
def main():
    if len(sys.argv) < 3:
        sys.exit("usage: netlist_drop_ports.py IN.v OUT.v PORT...")
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(r"wire \1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"netlist_drop_ports: no output declaration of {port} in {source}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"netlist_drop_ports: {port} is not in the port list of {source}")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
