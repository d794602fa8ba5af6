#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_reset_x.py    Four-state reset simulation of either level
# -----------------------------------------------------------------------------

"""Checks that no control output of a level is X or Z after reset from X."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import leaf_cells, read_modules, write_models  # noqa: E402

LEVELS = {
    "part": {"module": "lsdm_part", "design": "designs/lsdm_part.json",
             "bench": "tests/reset_x/lsdm_reset_x_part_tb.sv"},
    "top":  {"module": "lsdm_top", "design": "design.json",
             "bench": "tests/reset_x/lsdm_reset_x_top_tb.sv"},
}

# The design file of each level at four lanes, the derivative of release 2.0,
# whose defines (LSDM_LANES=4) the RTL runs take. Netlists need no define.
LANE_DESIGNS = {
    3: {},
    4: {"part": "designs/lsdm_part_l4.json", "top": "designs/lsdm_top_l4.json"},
}

# The bad case takes the reset of one control output's register out of a
# copy of the RTL.
BAD_CASES = {
    "part": ("rtl/lsdm_part.sv", r"^[ \t]*cfg_done[ \t]*<=[ \t]*1'b0;\n"),
    "top":  ("rtl/lsdm_splitter.sv", r"^[ \t]*fec_ready[ \t]*<=[ \t]*1'b0;\n"),
}

MACRO_DIR = ROOT / "rtl" / "macros"
CELL_DIR = ROOT / "tb" / "cells"
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
TIME_LIMIT = 900

FAIL = re.compile(r"^RESET_X FAIL (\w+) (\w+) cycle (\d+) value (\S+), unknown in (\d+) of (\d+) cycles$")
DATA = re.compile(r"^RESET_X DATA (\w+) (\S+)$")
DONE = re.compile(r"^RESET_X DONE (\d+) of (\d+) control outputs unknown$")


def fail(message):
    print(f"reset_x: {message}")
    sys.exit(2)


# =============================================================================
# Sources
# =============================================================================

def design_file(level, lanes):
    return LANE_DESIGNS[lanes].get(level, LEVELS[level]["design"])


def rtl_sources(level, bad_case, work, lanes):
    design = json.loads((ROOT / design_file(level, lanes)).read_text())
    files = [ROOT / name for name in design["files"]]
    for macro in design.get("macros", []):
        model = MACRO_DIR / f"{macro}.sv"
        if model.exists():
            files.append(model)
        elif not any(path.stem == macro for path in files):
            fail(f"no model or source for the macro {macro}")
    files += sorted(CELL_DIR.glob("*.sv"))

    if bad_case:
        name, pattern = BAD_CASES[level]
        text = (ROOT / name).read_text()
        patched, count = re.subn(pattern, "", text, flags=re.M)
        if count != 1:
            fail(f"the bad case's pattern matches {name} {count} times, not once")
        copy = work / "rtl" / Path(name).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(patched)
        files = [copy if path == ROOT / name else path for path in files]
        removed = re.search(pattern, text, flags=re.M).group(0).strip()
        print(f"reset_x: bad case, {name} copied to {copy} without the line '{removed}'")

    for path in files:
        if not path.exists():
            fail(f"missing source {path}")
    return [f"+define+{define}" for define in design.get("defines") or []] + [str(path) for path in files]


def netlist_sources(level, netlists, models, work):
    if not models:
        fail("a netlist run needs --models, the folder of the kit's cell models")
    for path in netlists:
        if not Path(path).exists():
            fail(f"missing netlist {path}")
    if not Path(models).is_dir():
        fail(f"missing cell model folder {models}")

    modules = read_modules(netlists)
    top = LEVELS[level]["module"]
    if top not in modules:
        fail(f"no module {top} in {' '.join(netlists)}")
    cells = leaf_cells(modules, top)
    macros = sorted(MACRO_DIR / f"{cell}.sv" for cell in cells if (MACRO_DIR / f"{cell}.sv").exists())
    unknown = sorted(cell for cell in cells
                     if not KIT_CELL.match(cell) and cell not in {path.stem for path in macros})
    if unknown:
        fail(f"no netlist or model for {' '.join(unknown)}")
    write_models(models, cells, {path.stem for path in macros}, work / "cells.v")
    netlists = [str(Path(path).resolve()) for path in netlists]
    return [str(work / "cells.v")] + [str(path) for path in macros] + netlists


# =============================================================================
# Verdict
# =============================================================================

def judge(log_text):
    failures = []
    verdict = None
    for line in log_text.splitlines():
        if not line.startswith("RESET_X"):
            continue
        if match := FAIL.match(line):
            name, clock, cycle, value, count, total = match.groups()
            failures.append(name)
            print(f"FAIL {name}: {value} at {clock} cycle {cycle} after reset, "
                  f"unknown in {count} of {total} cycles")
        elif match := DATA.match(line):
            print(f"reset_x: data output {match.group(1)} = {match.group(2)}")
        elif match := DONE.match(line):
            verdict = (int(match.group(1)), int(match.group(2)))
        else:
            fail(f"unparsed line from the bench: {line}")
    if verdict is None:
        fail("the bench gave no verdict line")
    if verdict[1] == 0:
        fail("the bench judged no control output")
    if verdict[0] != len(failures):
        fail(f"the verdict counts {verdict[0]} unknown outputs, the bench named {len(failures)}")
    return verdict


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="exit 0: every control output known, 1: one is X or Z, 2: no verdict")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the level's RTL from its design file")
    source.add_argument("--netlist", nargs="+", help="netlists, the level's own first")
    parser.add_argument("--models", help="folder of the kit's cell models, for netlists")
    parser.add_argument("--bad-case", action="store_true", help="RTL copy with one reset taken out")
    parser.add_argument("--work", required=True, help="folder for the models, copies and log")
    parser.add_argument("--lanes", type=int, choices=sorted(LANE_DESIGNS),
                        default=int(os.environ.get("LSDM_LANES") or 3),
                        help="lanes of a partition: the RTL of 4 is the derivative's design with its define")
    args = parser.parse_args()
    if args.lanes not in LANE_DESIGNS:
        fail(f"LANES is 3 or 4, not {args.lanes}")

    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        fail("SIMULATOR is not set")
    if args.bad_case and not args.rtl:
        fail("--bad-case runs on the RTL only")
    work = Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)

    if args.rtl:
        sources = rtl_sources(args.level, args.bad_case, work, args.lanes)
        label = "RTL, bad case" if args.bad_case else "RTL"
        if args.lanes != 3:
            label += f", {args.lanes} lanes"
    else:
        sources = netlist_sources(args.level, args.netlist, args.models, work)
        label = " + ".join(args.netlist)
    bench = ROOT / LEVELS[args.level]["bench"]
    if not bench.exists():
        fail(f"missing bench {bench}")

    command = shlex.split(simulator) + [str(bench)] + sources
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran over {TIME_LIMIT} s, log in {log_path}")
    log_text = log_path.read_text()
    if status != 0:
        print(log_text[-3000:])
        fail(f"the simulator ended with exit {status}, log in {log_path}")

    unknown, total = judge(log_text)
    module = LEVELS[args.level]["module"]
    print(f"reset_x: {module} ({label}): {unknown} of {total} control outputs unknown after reset")
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    # A crash must not pass for a refused level, which also exits 1
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
