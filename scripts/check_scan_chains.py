#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan_chains.py    Synchronizer stages in written scan chains
# -----------------------------------------------------------------------------
"""Exit 0 when the first stage of every synchronizer instance of the RTL is
followed in its chain by its own second stage, 1 when one is not or ends a
chain, and 2 when the RTL or a chain list cannot be read. With --list, print
the first and second stage of every instance instead."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", re.S)
WORD = re.compile(r"[A-Za-z_]\w*")
SCOPE = re.compile(r"\b(begin|end)\b")


class CannotRun(Exception):
    pass


# =============================================================================
# RTL
# =============================================================================

def skip_space(text, at):
    while at < len(text) and text[at].isspace():
        at += 1
    return at


def skip_parentheses(text, at):
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CannotRun("unbalanced parentheses in a parameter list")


def instance_at(text, at):
    """Instance name of an instantiation whose module name ends at at, or
    None when the word is not an instantiation."""
    at = skip_space(text, at)
    if text.startswith("#", at):
        at = skip_space(text, at + 1)
        if not text.startswith("(", at):
            return None, False
        at = skip_space(text, skip_parentheses(text, at))
    name = WORD.match(text, at)
    if not name:
        return None, False
    at = skip_space(text, name.end())
    if text.startswith("[", at):
        return name[0], True
    if not text.startswith("(", at):
        return None, False
    return name[0], False


def read_modules(paths):
    """Module name to its instantiations, as (module, instance, scoped)."""
    bodies = {}
    for path in dict.fromkeys(paths):
        try:
            text = COMMENT.sub(" ", Path(path).read_text())
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for match in MODULE.finditer(text):
            if match[1] in bodies:
                raise CannotRun(f"module {match[1]} is defined twice")
            bodies[match[1]] = match[2]

    modules = {}
    for name, body in bodies.items():
        instances = []
        for word in WORD.finditer(body):
            if word[0] not in bodies:
                continue
            instance, arrayed = instance_at(body, word.end())
            if instance is None:
                continue
            if arrayed:
                raise CannotRun(f"{name} holds an array of {word[0]} instances ({instance})")
            # Any begin still open at a module's top level opens a generate
            # scope, which puts its label and index into the instance names.
            depth = sum(1 if scope[1] == "begin" else -1 for scope in SCOPE.finditer(body, 0, word.start()))
            instances.append((word[0], instance, depth > 0))
        modules[name] = instances
    return modules


def sync_instances(modules, top, sync, boxes):
    """Sorted paths of every instance of the synchronizer module under top."""
    if top not in modules:
        raise CannotRun(f"no module {top} in the RTL")
    if sync not in modules:
        raise CannotRun(f"no module {sync} in the RTL")

    found = {}

    def walk(name, trail):
        if name in found:
            return found[name]
        if name in trail:
            raise CannotRun(f"{name} instantiates itself")
        paths = []
        for module, instance, scoped in modules[name]:
            if module in boxes:
                continue
            if module == sync:
                below = [instance]
            else:
                below = [f"{instance}.{path}" for path in walk(module, trail + [name])]
            if below and scoped:
                raise CannotRun(f"the {sync} under {instance} of {name} lies inside a generate block, "
                                "whose instance names the text does not give")
            paths += below
        found[name] = paths
        return paths

    return sorted(walk(top, []))


# =============================================================================
# Chain lists
# =============================================================================

def read_chains(path):
    """Chain number to its flops, scan input first, with the bracket escapes
    of the layout database removed."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    chains = {}
    counts = {}
    current = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "chain" and fields[1].isdigit() and fields[2].isdigit():
            current = int(fields[1])
            if current in chains:
                raise CannotRun(f"{path}:{number}: chain {current} is listed twice")
            chains[current] = []
            counts[current] = int(fields[2])
        elif len(fields) == 1 and line.startswith("  ") and current is not None:
            chains[current].append(fields[0].replace("\\", ""))
        elif fields:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    for chain, flops in chains.items():
        if len(flops) != counts[chain]:
            raise CannotRun(f"{path}: chain {chain} lists {len(flops)} flops under a count of {counts[chain]}")
    return chains


def register_of(flop):
    """The RTL register of a flop, without the suffix that synthesis adds."""
    return flop.split("$", 1)[0]


# =============================================================================
# Check
# =============================================================================

def check(chains, pairs):
    places = {}
    for chain, flops in chains.items():
        for position, flop in enumerate(flops):
            places.setdefault(register_of(flop), []).append((chain, position))

    misses = []
    for first, second in pairs:
        first_places = places.get(first, [])
        second_places = places.get(second, [])
        if len(first_places) != 1 or len(second_places) != 1:
            for stage, name, count in (("first", first, len(first_places)),
                                       ("second", second, len(second_places))):
                if count == 0:
                    misses.append(f"{stage} stage {name} is in no chain")
                elif count > 1:
                    misses.append(f"{stage} stage {name} is in {count} chain places")
            continue
        chain, position = first_places[0]
        flops = chains[chain]
        if position == len(flops) - 1:
            misses.append(f"first stage {first} ends chain {chain}")
        elif register_of(flops[position + 1]) != second:
            misses.append(f"first stage {first} in chain {chain} drives {flops[position + 1]}, "
                          f"not its second stage {second}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the level")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--module", default="lsdm_sync", help="synchronizer module")
    parser.add_argument("--stages", nargs=2, default=["stage1", "stage2"], metavar=("FIRST", "SECOND"),
                        help="registers of the first and second stage in the module")
    parser.add_argument("--boxes", nargs="*", default=[], help="modules laid out as levels of their own")
    parser.add_argument("--chains", help="chain list written by the stitch")
    parser.add_argument("--list", action="store_true", help="print the stage pairs and stop")
    args = parser.parse_args()

    try:
        instances = sync_instances(read_modules(args.rtl), args.top, args.module, set(args.boxes))
        pairs = [(f"{path}.{args.stages[0]}", f"{path}.{args.stages[1]}") for path in instances]
        if args.list:
            for first, second in pairs:
                print(first, second)
            return 0
        if not args.chains:
            raise CannotRun("no chain list given")
        chains = read_chains(args.chains)
    except CannotRun as error:
        print(f"scan-chains: {error}", file=sys.stderr if args.list else sys.stdout)
        return 2

    misses = check(chains, pairs)
    for miss in misses:
        print(f"FAIL {args.chains}: {miss}")
    flops = sum(len(flops) for flops in chains.values())
    print(f"scan-chains: {args.top}, {len(pairs)} {args.module} instances in {len(chains)} chains "
          f"of {flops} flops, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
