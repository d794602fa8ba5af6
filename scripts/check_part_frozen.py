#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_part_frozen.py    Built files of the three levels against their release hashes
# -----------------------------------------------------------------------------
"""Compare a level's built files with the hashes recorded for its release.

It covers the three released levels, each with a record of its own in eco/:
the partition and the top of release 1.0 and the ECO'd top of release 1.1.
Each line of a record holds a hash, a kind and a path from the build folder.
Kind 'file' hashes the bytes. Kind 'gds' hashes the geometry (every cell's
shapes on every layer, and every placement), since the GDS writer stamps a
date. --level and --release name the level and its release in the verdict.
With --write the record is made from the files instead, below the --header
lines given.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu:.6f}\n".encode())
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        digest.update(f"cell {cell.name}\n".encode())
        for layer, datatype, index in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"layer {layer}/{datatype} {len(shapes)}\n".encode())
                digest.update("\n".join(shapes).encode())
        placements = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.cplx_trans}"
                            for instance in cell.each_inst())
        digest.update("\n".join(placements).encode())
    return digest.hexdigest()


def measure(kind, path):
    if kind == "gds":
        return gds_hash(path)
    return file_hash(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True, help="the recorded hashes")
    parser.add_argument("--root", default=".", help="folder that the record's paths start from")
    parser.add_argument("--level", default="partition", help="the level that the record covers")
    parser.add_argument("--release", default="1.0", help="the release that the record holds")
    parser.add_argument("--write", nargs="*", metavar="KIND:PATH",
                        help="make the record from these files instead of checking")
    parser.add_argument("--header", action="append", default=[], metavar="LINE",
                        help="comment line at the head of a written record")
    args = parser.parse_args()
    root = Path(args.root)

    if args.write is not None:
        lines = [f"# {line}" for line in args.header]
        for item in args.write:
            kind, path = item.split(":", 1)
            if kind not in ("file", "gds"):
                print(f"FAIL {item}: kind {kind} is neither file nor gds")
                return 1
            lines.append(f"{measure(kind, root / path)}  {kind:4}  {path}")
        Path(args.record).write_text("\n".join(lines) + "\n")
        print(f"check_part_frozen: {len(args.write)} hashes written to {args.record}")
        return 0

    entries = []
    for number, line in enumerate(Path(args.record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("file", "gds"):
            print(f"FAIL {args.record}:{number}: unparsed line: {line}")
            return 1
        entries.append(fields)
    if not entries:
        print(f"FAIL {args.record}: no hashes")
        return 1

    failures = 0
    for expected, kind, path in entries:
        full = root / path
        if not full.is_file():
            print(f"FAIL {path}: missing")
            failures += 1
            continue
        found = measure(kind, full)
        if found != expected:
            print(f"FAIL {path}: {kind} hash {found[:16]} differs from {args.release} {expected[:16]}")
            failures += 1
        else:
            print(f"pass {path}: {kind} hash {found[:16]}")
    print(f"check_part_frozen: {len(entries) - failures} of {len(entries)} {args.level} files as in {args.release}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
