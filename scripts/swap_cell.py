#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_cell.py    Netlist copy with one gate's function changed
# -----------------------------------------------------------------------------

"""Writes a copy of a netlist in which the first instance of one cell is
swapped for another cell of the same pins and threshold (AND2x2 for OR2x2,
say), as a bad case for the equivalence proof.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from", dest="source", required=True, help="cell name before the kit suffix")
    parser.add_argument("--to", dest="target", required=True, help="cell of the same pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(args.source) + r"(_\w+)\s+(\S+)\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"swap_cell: no instance of {args.source} in {args.netlist}")

    suffix, name = match.group(2), match.group(3)
    start, end = match.span()
    swapped = f"{match.group(1)}{args.target}{suffix} {name} ("
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + swapped + text[end:])
    print(f"swap_cell: {name} is {args.target}{suffix} instead of {args.source}{suffix}")


if __name__ == "__main__":
    main()
