#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_damaged.py : hand-off constraints with one budget and exception off
# ============================================================================

import re
import sys

RAISED_PS = 1.0


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    source, target, port = sys.argv[1:]
    lines = open(source).read().replace("\\\n", "\\\x00").split("\n")

    delay = re.compile(r"^set_input_delay ([-0-9.]+) (.* -max .*\[get_ports \{%s\}\])$" % re.escape(port))
    raised = dropped = 0
    kept = []
    for line in lines:
        match = delay.match(line)
        if match:
            line = f"set_input_delay {float(match.group(1)) + RAISED_PS:.3f} {match.group(2)}"
            raised += 1
        elif not dropped and line.startswith(("set_multicycle_path", "set_false_path")):
            dropped = 1
            print("left out: " + " ".join(line.replace("\\\x00", " ").split()))
            continue
        kept.append(line)

    if raised != 1 or not dropped:
        print(f"{source}: expected one -max input delay of {port} and an exception, "
              f"found {raised} and {dropped}")
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(kept).replace("\\\x00", "\\\n"))
    print(f"raised: -max input delay of {port} by {RAISED_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
