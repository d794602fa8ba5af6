#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_random_start.py    Top bench runs from random start states
# -----------------------------------------------------------------------------

"""Runs every bench run of the top from random start states of the design."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Design file and sign-off configuration of the top at each lane count
LEVELS = {
    3: ("design.json", "signoff/lsdm_top.toml"),
    4: ("designs/lsdm_top_l4.json", "signoff/lsdm_top_l4.toml"),
}

# The design files name the patched bench copy under this folder
ECO_PREFIX = "build/eco/src/"

# The bad case never drives the reset of the spine registers, which then
# keep their start value
BAD_CASE = ("rtl/lsdm_reset.sv", r"^[ \t]*spine_reset[ \t]*<=[ \t]*dsp_reset_root;\n")

CELL_DIR = ROOT / "tb" / "cells"
TIME_LIMIT = 600
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"random_start: {message}")
    sys.exit(2)


# =============================================================================
# Sources and runs
# =============================================================================

def project_path(name, eco_src):
    if name.startswith(ECO_PREFIX):
        return Path(eco_src).resolve() / name[len(ECO_PREFIX):]
    return ROOT / name


def read_level(lanes, eco_src, bad_case, work):
    design_name, config_name = LEVELS[lanes]
    design = json.loads((ROOT / design_name).read_text())
    with open(ROOT / config_name, "rb") as channel:
        config = tomllib.load(channel)

    rtl = [project_path(name, eco_src) for name in design["files"]]
    for macro in config.get("macro", []):
        rtl += [project_path(name, eco_src) for name in macro.get("model", [])]
    rtl += sorted(CELL_DIR.glob("*.sv"))

    if bad_case:
        name, pattern = BAD_CASE
        text = (ROOT / name).read_text()
        patched, count = re.subn(pattern, "", text, flags=re.M)
        if count != 1:
            fail(f"the bad case's pattern matches {name} {count} times, not once")
        copy = work / "rtl" / Path(name).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(patched)
        rtl = [copy if path == ROOT / name else path for path in rtl]
        removed = re.search(pattern, text, flags=re.M).group(0).strip()
        print(f"random_start: bad case, {name} copied to {copy} without the line '{removed}'")

    defines = [f"+define+{define}" for define in design["bench"].get("defines") or design.get("defines") or []]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # The main bench, then each extra bench with the main bench's files
    # other than its top (its packages and SRAM model)
    main_top = design["bench"]["top"]
    main_files = [project_path(name, eco_src) for name in design["bench"]["files"]]
    common = [path for path in main_files if path.exists() and main_top not in MODULE.findall(path.read_text())]
    benches = [(main_top, main_files, design["bench"]["plusargs"])]
    for extra in config.get("extra_bench", []):
        benches.append((extra["top"], common + [ROOT / name for name in extra["files"]], extra["plusargs"]))

    for path in rtl + [path for _, files, _ in benches for path in files]:
        if not path.exists():
            fail(f"missing source {path}")

    runs = []
    for top, files, plusargs in benches:
        sources = defines + [str(path) for path in rtl + files]
        for line in plusargs:
            runs.append((top, sources, line.split() + [period]))
    if bad_case:
        runs = runs[:1]
    return design["top"], runs


# =============================================================================
# Runs and verdicts
# =============================================================================

def run_name(top, plusargs):
    words = [word.lstrip("+") for word in plusargs if not word.startswith(("+cases=", "+period_ns="))]
    return ",".join(([] if top == "lsdm_tb" else [top]) + words)


def judge(status, text):
    lines = [line for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return "FAIL", failures[0].strip()
    if status == 0 and lines and lines[-1].strip() == "BENCH PASS":
        return "PASS", ""
    if status is None:
        return "NONE", f"ran over {TIME_LIMIT} s"
    return "NONE", f"exit {status} with no verdict line"


def simulate(job):
    simulator, random_start, module, seed, top, sources, plusargs, logs = job
    options = [word.format(seed=seed, module=module) for word in shlex.split(random_start)]
    command = shlex.split(simulator) + options + sources + plusargs
    name = f"{run_name(top, plusargs)}.start{seed}"
    log = logs / f"{name}.log"
    (logs / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = None
    verdict, detail = judge(status, log.read_text(errors="replace"))
    return name, seed, verdict, detail, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="exit 0: every run passed, 1: a run failed, 2: a run gave no verdict")
    parser.add_argument("--lanes", type=int, choices=sorted(LEVELS),
                        default=int(os.environ.get("LSDM_LANES") or 3))
    parser.add_argument("--seeds", type=int, default=4, help="start states 1 to N")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    parser.add_argument("--eco-src", default="build/eco/src", help="the patched bench copy")
    parser.add_argument("--bad-case", action="store_true",
                        help="the first run only, on an RTL copy whose spine reset is never driven")
    parser.add_argument("--work", required=True, help="folder for logs and copies")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    random_start = os.environ.get("SIMULATOR_RANDOM_START", "")
    if not simulator:
        fail("SIMULATOR is not set")
    if "{seed}" not in random_start or "{module}" not in random_start:
        fail("SIMULATOR_RANDOM_START must hold {seed} and {module}")
    if args.seeds < 1 or args.jobs < 1:
        fail("--seeds and --jobs are at least 1")
    work = Path(os.path.abspath(args.work))
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*"):
        old.unlink()

    module, runs = read_level(args.lanes, args.eco_src, args.bad_case, work)
    jobs = [(simulator, random_start, module, seed, top, sources, plusargs, logs)
            for seed in range(1, args.seeds + 1) for top, sources, plusargs in runs]

    counts = {"PASS": 0, "FAIL": 0, "NONE": 0}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, seed, verdict, detail, seconds in pool.map(simulate, jobs):
            counts[verdict] += 1
            print(f"{verdict:<5} {name:<48} {seconds:5.0f} s  {detail}".rstrip(), flush=True)

    label = f"{module}, {args.lanes} lanes" + (", bad case" if args.bad_case else "")
    print(f"random_start: {label}: {len(jobs)} runs from start states 1 to {args.seeds}, "
          f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['NONE']} without a verdict")
    if counts["NONE"]:
        sys.exit(2)
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    # A crash must not pass for a refused design, which also exits 1
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
