#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_no_256x64.py    Refuse netlists and DEFs with a 256x64 macro
# -----------------------------------------------------------------------------
import bisect
import gzip
import re
import sys
from pathlib import Path

SHAPE = re.compile(r"(?<![0-9])256x64(?![0-9])")
SUFFIXES = (".v", ".sv", ".def", ".v.gz", ".def.gz")

VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)")
VERILOG_INSTANCE = re.compile(
    r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always",
                    "initial", "function", "task", "if", "else", "case", "for", "parameter", "localparam"}
DEF_COMPONENTS = re.compile(r"^COMPONENTS\b.*?^END\s+COMPONENTS", re.M | re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def line_finder(text):
    """Line number of an offset, from the offsets of every line break."""
    breaks = [match.start() for match in re.finditer("\n", text)]
    return lambda offset: bisect.bisect_left(breaks, offset) + 1


def masters_of_verilog(text):
    """(line, master, instance) of every instance and (line, name, None) of every module."""
    code = VERILOG_COMMENT.sub(lambda match: "\n" * match[0].count("\n"), text)
    line_of = line_finder(code)
    found = [(line_of(match.start()), match[1], None) for match in VERILOG_MODULE.finditer(code)]
    for match in VERILOG_INSTANCE.finditer(code):
        if match[1] not in VERILOG_KEYWORDS:
            found.append((line_of(match.start(1)), match[1], match[2]))
    return found


def masters_of_def(text):
    found = []
    line_of = line_finder(text)
    for section in DEF_COMPONENTS.finditer(text):
        for match in DEF_COMPONENT.finditer(section[0]):
            found.append((line_of(section.start() + match.start(2)), match[2], match[1]))
    return found


def files_under(names):
    for name in names:
        path = Path(name)
        if path.is_dir():
            yield from sorted(child for child in path.rglob("*") if child.is_file() and child.name.endswith(SUFFIXES))
        else:
            yield path


# Exit 0 when no file names a 256x64 macro, 1 when one does, and 2 when the
# check cannot run: no file, an unreadable one, or one with no instance.
def main(names):
    if not names:
        print("usage: check_no_256x64.py NETLIST_OR_DEF_OR_FOLDER...", file=sys.stderr)
        return 2
    files = list(files_under(names))
    if not files:
        print(f"check_no_256x64: no netlist or DEF under {' '.join(names)}", file=sys.stderr)
        return 2
    faults, unread = [], []
    for path in files:
        try:
            text = read(path)
        except OSError as error:
            unread.append(f"{path}: {error.strerror}")
            continue
        is_def = path.name.endswith((".def", ".def.gz"))
        masters = masters_of_def(text) if is_def else masters_of_verilog(text)
        if not masters:
            unread.append(f"{path}: no {'component' if is_def else 'module or instance'} found")
            continue
        faults += [f"{path}:{line}: {name}" + (f" ({instance})" if instance else "")
                   for line, name, instance in masters if SHAPE.search(name)]
    for line in unread:
        print(f"check_no_256x64: cannot read {line}", file=sys.stderr)
    for line in faults:
        print(f"check_no_256x64: withdrawn 256x64 macro at {line}")
    if unread:
        return 2
    if faults:
        return 1
    print(f"check_no_256x64: no 256x64 macro in {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
