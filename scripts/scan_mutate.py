#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_mutate.py    Bad scan netlists for the shift simulation
# -----------------------------------------------------------------------------

"""Writes a copy of a netlist with one scan chain broken or made too long.

--join A B feeds the head of chain B from the tail of chain A, so that B
passes through both. --cut C ties the scan input of the middle flop of
chain C low. The chains are read from the stitching's chain list.
"""

import argparse
import re
import sys
from pathlib import Path


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.strip():
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def instance_span(text, name):
    match = re.search(r"\s\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan_mutate: no instance {name}")
    return match


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not match:
        sys.exit(f"scan_mutate: no pin {pin} in {block[:80]}")
    return match


def reconnect(text, name, pin, net):
    instance = instance_span(text, name)
    block = instance.group(0)
    old = pin_net(block, pin)
    patched = block[:old.start(1)] + net + block[old.end(1):]
    return text[:instance.start()] + patched + text[instance.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--out", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--join", nargs=2, type=int, metavar=("A", "B"))
    group.add_argument("--cut", type=int, metavar="C")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    if args.join:
        first, second = args.join
        tail = pin_net(instance_span(text, chains[first][-1]).group(0), "QN").group(1)
        text = reconnect(text, chains[second][0], "SI", tail)
        print(f"scan_mutate: chain {second} now starts behind chain {first}")
    else:
        middle = chains[args.cut][len(chains[args.cut]) // 2]
        text = reconnect(text, middle, "SI", "1'b0")
        print(f"scan_mutate: chain {args.cut} cut at {middle}")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
