#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc.py    Stand-alone constraints from the project's SDC
# -----------------------------------------------------------------------------

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")
MODES = {"func": "functional", "shift": "scan shift"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RULER = re.compile(r"^#\s*[-=]{10,}\s*$")
HELPER = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(-?[0-9.]+)(\s.*)$")


class Refused(Exception):
    pass


def read_arrivals(path):
    """{clock: (pin, early_ps, late_ps)} from a budgets session."""
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise Refused(f"{path}:{number}: expected clock, pin, early and late arrival")
            clock, pin, early, late = words
            arrivals[clock] = (pin, float(early), float(late))
    if not arrivals:
        raise Refused(f"{path}: no clock arrival")
    return arrivals


def has_reason(lines, index):
    """True where a comment stands in the paragraph above line index."""
    for line in reversed(lines[:index]):
        text = line.strip()
        if not text:
            return False
        if text.startswith("#") and not RULER.match(text):
            return True
    return False


def convert(source, slow, fast, source_name):
    lines = source.split("\n")
    if len(lines) < 3 or not RULER.match(lines[0]) or not RULER.match(lines[2]):
        raise Refused(f"{source_name}: no banner")
    edges = {}
    body = []
    budgets = 0
    for number, line in enumerate(lines[3:], 4):
        text = line.strip()
        where = f"{source_name}:{number}"
        if text.startswith("#") or not text:
            body.append(line)
            continue
        if re.match(r"source\b", text):
            continue
        helper = HELPER.match(line)
        if helper:
            name, clock = helper.groups()
            if clock not in slow or clock not in fast:
                raise Refused(f"{where}: no arrival of {clock} at both corners")
            edges[name] = clock
            continue
        if text.split()[0] == "create_clock" and "-waveform" in text:
            raise Refused(f"{where}: a clock with its own waveform is not handled")
        if text.split()[0] in EXCEPTIONS and not has_reason(lines, number - 1):
            raise Refused(f"{where}: {text.split()[0]} without a reason above it")
        budget = BUDGET.match(line)
        if budget:
            indent, command, gap, name, gap2, side, gap3, value, rest = budget.groups()
            if name not in edges:
                raise Refused(f"{where}: ${name} is not a clock arrival")
            clock = edges[name]
            # Input delays count from the reference register's arrival and
            # output delays against it, late or early as each check takes it.
            if command == "set_input_delay":
                arrival = slow[clock][2] if side == "max" else fast[clock][1]
                delay = float(value) + arrival
            else:
                arrival = slow[clock][1] if side == "max" else fast[clock][2]
                delay = float(value) - arrival
            body.append(f"{indent}{command}{gap}-clock {clock}{gap2}-{side}{gap3}{delay:.1f} {rest.lstrip()}")
            budgets += 1
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}|-reference_pin|/opt/", line):
            raise Refused(f"{where}: cannot write this line stand-alone: {text}")
        body.append(line)
    if not budgets:
        raise Refused(f"{source_name}: no port budget found")
    return body, budgets, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the project's constraints of one mode")
    parser.add_argument("--slow", help="clock arrivals at the slow corner, for -max")
    parser.add_argument("--fast", help="clock arrivals at the fast corner, for -min")
    parser.add_argument("--corner", nargs=2, metavar=("NAME", "ARRIVALS"),
                        help="one corner's arrivals for -max and -min alike")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if bool(arguments.corner) == bool(arguments.slow or arguments.fast) or \
            (not arguments.corner and not (arguments.slow and arguments.fast)):
        print("handoff sdc: give --slow and --fast, or --corner", file=sys.stderr)
        return 1
    try:
        if arguments.corner:
            slow = fast = read_arrivals(arguments.corner[1])
        else:
            slow = read_arrivals(arguments.slow)
            fast = read_arrivals(arguments.fast)
        with open(arguments.sdc) as handle:
            body, budgets, edges = convert(handle.read(), slow, fast, arguments.sdc)
    except (Refused, OSError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        return 1

    rule = "# " + "-" * 77
    if arguments.corner:
        corner = arguments.corner[0]
        name = f"{arguments.level}.{arguments.mode}.{corner}.sdc"
        title = f"{MODES.get(arguments.mode, arguments.mode)} mode, {CORNERS.get(corner, corner)} only"
        choice = [
            f"# input delay and taken from an output delay, all at the {corner} corner.",
            "# These budgets hold at that corner alone.",
            "# Output paths lose the reconvergence credit of the reference register.",
            "#",
            f"# {'clock':<9} {'reference register':<50} {'early':>9} {'late':>8}",
        ]
        table = [f"# {clock:<9} {slow[clock][0]:<50} {slow[clock][1]:9.1f} {slow[clock][2]:8.1f}"
                 for clock in sorted(set(edges.values()))]
    else:
        name = f"{arguments.level}.{arguments.mode}.sdc"
        title = f"{MODES.get(arguments.mode, arguments.mode)} mode"
        choice = [
            "# input delay and taken from an output delay. -max takes the slow corner's",
            "# arrivals and -min the fast corner's, so the sign-off checks (setup at",
            "# SS, hold at FF) see the same port budgets as with the project's file.",
            "# At other corners the files of each corner apply.",
            "# Output paths lose the reconvergence credit of the reference register.",
            "#",
            f"# {'clock':<9} {'reference register':<50} {'SS early':>9} {'SS late':>8} {'FF early':>9} {'FF late':>8}",
        ]
        table = []
        for clock in sorted(set(edges.values())):
            pin, slow_early, slow_late = slow[clock]
            fast_pin, fast_early, fast_late = fast[clock]
            table.append(f"# {clock:<9} {pin:<50} {slow_early:9.1f} {slow_late:8.1f} {fast_early:9.1f} {fast_late:8.1f}")
            if fast_pin != pin:
                table.append(f"# {'':<9} {fast_pin:<50} {'':>9} {'':>8} (fast corner's register)")
    head = [
        rule,
        f"# {name:<26} Hand-off constraints, {title}",
        rule,
        "",
        "# Generated by flow/handoff_sdc.py from the project's constraints",
        f"# ({arguments.sdc}) and the routed database. Do not edit.",
        "",
        "# The project's port budgets count from the mean clock arrival at the",
        "# block's registers. Here each budget is a plain delay against the ideal",
        "# clock edge, with the arrival at the register nearest the mean added to an",
    ] + choice + table
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(head + body)).rstrip("\n") + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"handoff sdc: {arguments.out}, {budgets} port budgets on {', '.join(sorted(set(edges.values())))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
