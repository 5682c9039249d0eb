#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_check.py : hand-off constraints against the sign-off ones
# ============================================================================
import argparse
import re
import sys

TOLERANCE_PS = 0.5

# Words that tie a file to the sign-off helper or to a reference pin
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.MULTILINE), "sources a file"),
    (re.compile(r"/opt/"), "names a path under /opt"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"-reference_pin\b"), "keeps a reference pin"),
]

# Commands that a written file may call inside brackets
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "list", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")


# ============================================================================
# Constraints as written by the timer
# ============================================================================

def statements(text):
    """Commands of a write_sdc file, one a string, comments and line breaks removed."""
    joined = re.sub(r"\\\n\s*", " ", text)
    found = []
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            found.append(" ".join(line.split()))
    return found


def delay_key(statement):
    """(command, options and objects) of a port delay, and its value."""
    words = statement.split(" ", 2)
    if len(words) < 3:
        raise CheckError(f"cannot read the delay of: {statement}")
    command, value, rest = words
    try:
        number = float(value)
    except ValueError:
        raise CheckError(f"delay is no plain number: {statement}")
    rest = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", rest)
    return (command, rest), number


def split_constraints(text):
    delays = {}
    others = []
    for statement in statements(text):
        if statement.split(" ", 1)[0] in DELAY_COMMANDS:
            key, value = delay_key(statement)
            if key in delays:
                raise CheckError(f"delay set twice: {statement}")
            delays[key] = value
        else:
            others.append(statement)
    return delays, sorted(others)


def commands_used(text):
    """SDC commands named at the start of a line, Tcl's own left out."""
    return set(re.findall(r"^\s*((?:set_|create_|group_path|current_design)\w*)", text, re.MULTILINE))


def compare_constraints(handoff_sdc, source_sdc, signoff_sdc, inputs):
    failures = []
    text = read_text(handoff_sdc)
    for pattern, reason in FORBIDDEN:
        for match in pattern.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            failures.append(f"{handoff_sdc}:{line}: {reason}")

    # Names in braces are taken literally, so only the rest is searched for
    # variables and commands.
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            failures.append(f"{handoff_sdc}:{number}: reads a Tcl variable")
        for command in re.findall(r"\[\s*([^\s\]]+)", bare):
            if command not in OBJECT_COMMANDS:
                failures.append(f"{handoff_sdc}:{number}: calls {command}")

    # A command that the timer cannot write is lost in both sessions alike,
    # so every command of the sign-off file must appear in the written one.
    for command in sorted(commands_used(read_text(signoff_sdc)) - commands_used(text)):
        failures.append(f"{command} of {signoff_sdc} does not appear in {handoff_sdc}")

    handoff_delays, handoff_others = split_constraints(text)
    source_delays, source_others = split_constraints(read_text(source_sdc))

    for key in sorted(set(source_delays) - set(handoff_delays)):
        failures.append(f"missing port delay: {' '.join(key)}")
    for key in sorted(set(handoff_delays) - set(source_delays)):
        failures.append(f"port delay not in the sign-off constraints: {' '.join(key)}")
    for statement in sorted(set(source_others) - set(handoff_others)):
        failures.append(f"missing: {statement}")
    for statement in sorted(set(handoff_others) - set(source_others)):
        failures.append(f"not in the sign-off constraints: {statement}")

    # The hand-off times the block with its input driver
    driven = set()
    for statement in handoff_others:
        if statement.startswith("set_driving_cell "):
            driven.update(re.findall(r"get_ports \{([^}]*)\}", statement))
    for name in sorted(inputs - driven):
        failures.append(f"input {name} has no driving cell")

    counts = {
        "clocks": sum(1 for s in handoff_others if s.startswith(("create_clock", "create_generated_clock"))),
        "port delays": len(handoff_delays),
        "exceptions": sum(1 for s in handoff_others
                          if s.startswith(("set_false_path", "set_multicycle_path", "set_max_delay",
                                           "set_min_delay", "set_clock_groups", "set_disable_timing"))),
        "other commands": len(handoff_others),
    }
    return failures, counts


# ============================================================================
# Slacks
# ============================================================================

def read_slacks(path):
    """{(kind, name): (setup, hold)} with None where nothing is timed, and the input ports."""
    slacks = {}
    inputs = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("design", "clock") and len(words) == 4:
            kind, name, setup, hold = words
        elif words[0] == "port" and len(words) == 5:
            kind, name, direction, setup, hold = words
            if direction == "input":
                inputs.add(name)
        else:
            raise CheckError(f"{path}:{number}: unknown line: {line}")
        try:
            values = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            raise CheckError(f"{path}:{number}: slack is no number: {line}")
        slacks[(kind, name)] = values
    if not any(kind == "port" for kind, name in slacks) or ("design", "all") not in slacks:
        raise CheckError(f"{path} lists no ports or no design slack")
    return slacks, inputs


def group_of(kind, name):
    if kind != "port":
        return f"{kind} {name}"
    return "port " + re.sub(r"\[\d+\]$", "", name)


def compare_slacks(source, handoff, tolerance):
    failures = []
    groups = {}
    for key in sorted(set(source) | set(handoff)):
        kind, name = key
        if key not in handoff:
            failures.append(f"{kind} {name}: timed with the sign-off constraints only")
            continue
        if key not in source:
            failures.append(f"{kind} {name}: timed with the hand-off constraints only")
            continue
        row = groups.setdefault(group_of(kind, name), {"members": 0})
        row["members"] += 1
        for check, before, after in zip(("setup", "hold"), source[key], handoff[key]):
            if before is None and after is None:
                continue
            if before is None or after is None:
                failures.append(f"{kind} {name}: {check} timed in one session only "
                                f"(sign-off {before}, hand-off {after})")
                continue
            difference = after - before
            worst = row.setdefault(check, [before, after, 0.0])
            worst[0] = min(worst[0], before)
            worst[1] = min(worst[1], after)
            if abs(difference) > abs(worst[2]):
                worst[2] = difference
            if abs(difference) > tolerance:
                failures.append(f"{kind} {name}: {check} slack {after:.3f} ps with the hand-off "
                                f"constraints, {before:.3f} ps with the sign-off ones "
                                f"({difference:+.3f} ps)")
    return failures, groups


def cell(values, index):
    if values is None:
        return f"{'-':>10}"
    return f"{values[index]:10.3f}"


def table(groups):
    lines = [f"{'':28} {'setup':>10} {'setup':>10} {'setup':>10} {'hold':>10} {'hold':>10} {'hold':>10}",
             f"{'group':28} {'sign-off':>10} {'hand-off':>10} {'largest':>10} "
             f"{'sign-off':>10} {'hand-off':>10} {'largest':>10}",
             f"{'':28} {'':>10} {'':>10} {'change':>10} {'':>10} {'':>10} {'change':>10}"]
    order = sorted(groups, key=lambda group: ({"design": 0, "clock": 1, "port": 2}[group.split()[0]], group))
    for group in order:
        row = groups[group]
        setup, hold = row.get("setup"), row.get("hold")
        lines.append(f"{group:28} {cell(setup, 0)} {cell(setup, 1)} {cell(setup, 2)} "
                     f"{cell(hold, 0)} {cell(hold, 1)} {cell(hold, 2)}")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare hand-off constraints with the sign-off ones.")
    parser.add_argument("--handoff-sdc", required=True, help="written hand-off constraints")
    parser.add_argument("--signoff-sdc", required=True, help="sign-off constraints of the mode")
    parser.add_argument("--source-sdc", required=True, help="sign-off constraints as read, written by the timer")
    parser.add_argument("--source-slacks", required=True)
    parser.add_argument("--handoff-slacks", required=True)
    parser.add_argument("--label", default="", help="level, mode and corner for the report")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--report", help="file for the report, besides standard output")
    arguments = parser.parse_args()

    try:
        source, inputs = read_slacks(arguments.source_slacks)
        handoff, handoff_inputs = read_slacks(arguments.handoff_slacks)
        constraint_failures, counts = compare_constraints(arguments.handoff_sdc, arguments.source_sdc,
                                                          arguments.signoff_sdc, inputs | handoff_inputs)
    except CheckError as error:
        print(f"handoff sdc check {arguments.label}: FAIL, {error}")
        return 1

    slack_failures, groups = compare_slacks(source, handoff, arguments.tolerance)
    failures = constraint_failures + slack_failures

    lines = [f"Hand-off constraints {arguments.handoff_sdc}",
             f"against the sign-off constraints as read ({arguments.source_sdc})",
             f"Tolerance {arguments.tolerance} ps on every port, clock and the design, setup and hold.",
             "Written: " + ", ".join(f"{count} {name}" for name, count in counts.items()),
             ""]
    lines += table(groups)
    lines.append("")
    if failures:
        lines.append("Failures:")
        lines += [f"  {failure}" for failure in failures]
        lines.append("")
        lines.append(f"handoff sdc check {arguments.label}: FAIL, {len(failures)} failures")
    else:
        ports = sum(1 for kind, name in source if kind == "port")
        lines.append(f"handoff sdc check {arguments.label}: PASS, {ports} ports within {arguments.tolerance} ps")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
