#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slvt.py    SLVT share of the cells in final netlists
# -----------------------------------------------------------------------------
"""Exit 0 when SLVT cells are at most the target share of the standard cells
of every netlist given and of all of them together, 1 when a share is over,
and 2 when a netlist cannot be read or holds no standard cell."""

import argparse
import re
import sys
from pathlib import Path

MAX_SHARE = 0.35
KIT_CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="netlists, each as PATH or PATH:COPIES")
    args = parser.parse_args()

    total = 0
    total_slvt = 0
    misses = 0
    print(f"{'Netlist':<40} {'Cells':>8} {'SLVT':>8} {'Share':>7}")
    for entry in args.netlists:
        path, copies = entry, 1
        if re.fullmatch(r".+:\d+", entry):
            path, count = entry.rsplit(":", 1)
            copies = int(count)
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            print(f"slvt: cannot read {path}: {error}")
            sys.exit(2)
        flavours = [match[2] for match in KIT_CELL.finditer(text)]
        if not flavours:
            print(f"slvt: {path} holds no standard cell")
            sys.exit(2)
        slvt = flavours.count("SL")
        share = slvt / len(flavours)
        total += copies * len(flavours)
        total_slvt += copies * slvt
        over = share > MAX_SHARE
        misses += over
        print(f"{path + ' x' + str(copies):<40} {len(flavours):8d} {slvt:8d} {100 * share:6.1f}%{'  OVER' if over else ''}")

    share = total_slvt / total
    if share > MAX_SHARE:
        misses += 1
    print(f"slvt: {100 * share:.1f}% of {total} cells together, at most {100 * MAX_SHARE:.0f}%, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
