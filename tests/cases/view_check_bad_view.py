#!/usr/bin/env python3
# ============================================================================
# view_check_bad_view.py : Liberty view with one pin lost, one optimistic
# ============================================================================
"""Usage: view_check_bad_view.py VIEW_LIB OUT_LIB

Copies a Liberty view of gpe_top with the pin m_axis_tvalid removed and every
setup value of s_axis_tvalid lowered by 30 ps, which makes that port's setup
slack 30 ps better than the layout gives.
"""

import re
import sys

REMOVED = "m_axis_tvalid"
OPTIMISTIC = "s_axis_tvalid"
LOWERED_PS = 30.0


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group at {start}")


def pin_span(text, name):
    match = re.search(r'\n\s*pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        raise ValueError(f"no pin {name}")
    return match.start(), group_end(text, match.start())


def lower_values(group):
    def lower(match):
        numbers = [f"{float(value) - LOWERED_PS:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.e,]+)"', lower, group)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()

    start, end = pin_span(text, OPTIMISTIC)
    pin = text[start:end]
    lowered = 0
    for match in reversed(list(re.finditer(r"timing\(\)\s*\{", pin))):
        close = group_end(pin, match.start())
        group = pin[match.start():close]
        if "timing_type : setup_rising;" in group:
            pin = pin[:match.start()] + lower_values(group) + pin[close:]
            lowered += 1
    if not lowered:
        raise ValueError(f"pin {OPTIMISTIC} has no setup arc")
    text = text[:start] + pin + text[end:]

    start, end = pin_span(text, REMOVED)
    text = text[:start] + text[end:]

    with open(sys.argv[2], "w") as stream:
        stream.write(text)
    print(f"{sys.argv[2]}: {REMOVED} removed, {lowered} setup arcs of {OPTIMISTIC} lowered by {LOWERED_PS:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
