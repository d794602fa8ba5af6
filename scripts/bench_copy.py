#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_copy.py    The locked top-level bench on a design's RTL, in a copy
# -----------------------------------------------------------------------------

"""Runs the locked bench of a design file in a copy folder.

The copy holds the design's RTL files in rtl/, the SRAM models of its macros in
rtl/macros, the folder of its bench (run_bench.sh, the bench, its models, cells
and assertions) as tb/, and its case folder as tests/cases. An rtl/files.f
gives the bench's defines and the file list, which the bench's run_bench.sh
reads when it exists. Nothing of the bench is changed: its own run_bench.sh
runs in the copy, with its own list of runs, which must be the design's
plusargs lines less their +cases word. The designs name the release 1.1 bench
of build/eco/src, which --eco-src moves to another folder, and the
four-lane design (designs/lsdm_top_l4.json) names the l4 cases. The bound
assertions of --assertions join those of the bench's own assertions folder
in the copy.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"bench_copy: {message}")
    sys.exit(2)


def run_list(script):
    # The plusargs lines of the runs=( ... ) array of run_bench.sh
    text = script.read_text()
    block = re.search(r"^runs=\(\n(.*?)^\)", text, flags=re.M | re.S)
    if not block:
        fail(f"no runs=( ... ) list in {script}")
    return [shlex.split(line)[0] for line in block.group(1).splitlines() if line.strip()]


def without_cases(plusargs):
    return " ".join(word for word in plusargs.split() if not word.startswith("+cases="))


def design_path(name, eco_src):
    # A design names the patched copy as build/eco/src
    if eco_src is not None and Path(name).parts[:3] == ("build", "eco", "src"):
        return ROOT / eco_src / Path(*Path(name).parts[3:])
    return ROOT / name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, type=Path, help="design file, as designs/lsdm_top_l4.json")
    parser.add_argument("--work", required=True, type=Path, help="folder of the copy (src) and of the runs (run)")
    parser.add_argument("--cases", type=Path, help="case folder; default the bench's data folder of the design")
    parser.add_argument("--eco-src", type=Path, help="folder of the patched copy that the design names build/eco/src")
    parser.add_argument("--assertions", type=Path, help="folder of bound assertions added to the bench's own")
    parser.add_argument("pattern", nargs="?", default="", help="runs whose plusargs contain it, as run_bench.sh")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    rtl_files = [design_path(name, args.eco_src) for name in design["files"]]
    bench_files = [design_path(name, args.eco_src) for name in bench["files"]]
    defines = bench.get("defines") or design.get("defines") or []
    cases = ROOT / (args.cases or Path(bench["data"][0]))

    tb_file = next((path for path in bench_files if path.name == f"{bench['top']}.sv"), None)
    if tb_file is None:
        fail(f"no {bench['top']}.sv among the bench files of {args.design}")
    tb_dir = tb_file.parent
    macro_dir = tb_dir.parent / "rtl" / "macros"
    for path in rtl_files + bench_files + [tb_dir / "run_bench.sh", macro_dir]:
        if not path.exists():
            fail(f"missing {path}")
    bound = sorted((ROOT / args.assertions).glob("*.sv")) if args.assertions else []
    if args.assertions and not bound:
        fail(f"no assertion file in {args.assertions}")
    if len({path.name for path in rtl_files}) != len(rtl_files):
        fail("two RTL files of the design share a name")

    # The case folders that the bench reads
    case_names = sorted(path.name for path in cases.iterdir() if (path / "sizes.hex").exists())
    if not case_names:
        fail(f"no case folder in {cases}")

    # The copy
    work = (ROOT / args.work).resolve()
    src = work / "src"
    if src.exists():
        shutil.rmtree(src)
    (src / "rtl" / "macros").mkdir(parents=True)
    (src / "tests" / "cases").mkdir(parents=True)
    for path in rtl_files:
        shutil.copy2(path, src / "rtl" / path.name)
    shutil.copytree(tb_dir, src / "tb")
    for path in bench_files:
        if path.parent != tb_dir:
            shutil.copy2(path, src / "tb" / path.name)
    for path in bound:
        if (src / "tb" / "assertions" / path.name).exists():
            fail(f"{path.name} is already one of the bench's assertion files")
        shutil.copy2(path, src / "tb" / "assertions" / path.name)
    for name in case_names:
        shutil.copytree(cases / name, src / "tests" / "cases" / name)

    # Macros: the bench's own model where it has one (run_bench.sh adds it),
    # else the model of rtl/macros; a macro that is a module of the design
    # needs none
    macros = []
    for macro in design.get("macros", []):
        if any(path.stem == macro for path in rtl_files) or (src / "tb" / "models" / f"{macro}.sv").exists():
            continue
        model = macro_dir / f"{macro}.sv"
        if not model.exists():
            fail(f"no model of the macro {macro}")
        shutil.copy2(model, src / "rtl" / "macros" / model.name)
        macros.append(f"rtl/macros/{model.name}")

    # rtl/files.f: defines, the package, the bench's package, the RTL, macros
    fault_pkg = [f"tb/{path.name}" for path in bench_files if path != tb_file]
    names = [f"rtl/{path.name}" for path in rtl_files]
    lines = [f"+define+{define}" for define in defines] + names[:1] + fault_pkg + names[1:] + macros
    (src / "rtl" / "files.f").write_text("".join(line + "\n" for line in lines))

    # The bench's runs are the design's
    runs = run_list(src / "tb" / "run_bench.sh")
    wanted = [without_cases(line) for line in bench["plusargs"]]
    if runs != wanted:
        fail(f"the runs of {tb_dir / 'run_bench.sh'} differ from the plusargs of {args.design}:\n"
             f"  bench:  {runs}\n  design: {wanted}")
    print(f"bench_copy: {src}: {len(rtl_files)} RTL files, {len(macros)} macro models, bench of {tb_dir}, "
          f"cases {', '.join(case_names)} of {cases.relative_to(ROOT)}, defines {' '.join(defines) or 'none'}, "
          f"{len(bound)} bound assertion files added, {len(runs)} runs", flush=True)

    # The runs
    environment = dict(os.environ, BENCH_BUILD=str(work / "run"))
    command = ["bash", str(src / "tb" / "run_bench.sh")] + ([args.pattern] if args.pattern else [])
    status = subprocess.run(command, cwd=src, env=environment).returncode

    log = work / "run" / "logs" / "test=workload.log"
    if log.exists() and (not args.pattern or args.pattern in "+test=workload"):
        for line in log.read_text().splitlines():
            if line.startswith(("FIGURE ", "rounds ")):
                print(f"workload: {line}")
    sys.exit(status)


if __name__ == "__main__":
    main()
