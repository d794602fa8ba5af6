#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py    Shift simulation of every scan chain of a netlist
# -----------------------------------------------------------------------------

"""Shifts a known stream through every scan chain of a gate-level netlist.

Each chain is first flushed with zeros, then fed with a pseudo-random
stream. The delay at which the stream comes out of scan_out gives the
chain's length, and its polarity must match the chain's inversions (every
ASAP7 scan flop has QN only). The check fails on a chain whose stream never
comes out, on a chain longer than the limit, on a polarity that does not
match, and when the chains do not hold every scan flop of the netlist.
Exit 0 is a pass, 1 a failed chain, 2 a run that could not be judged.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLAVOURS = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
WINDOW = 128  # random bits compared at the end of the run
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message, code=2):
    print(f"scan_shift: {message}")
    sys.exit(code)


# =============================================================================
# Netlist
# =============================================================================

def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            body = match.group(2)
            cells = {}
            for instance in INSTANCE.finditer(body):
                kind = instance.group(1)
                if kind not in KEYWORDS:
                    cells[kind] = cells.get(kind, 0) + 1
            ports = [(kind, name.strip(), int(high) if high else None, int(low) if low else None)
                     for kind, _, high, low, names in DECLARATION.findall(body)
                     for name in names.split(",")]
            modules[match.group(1)] = {"cells": cells, "ports": ports}
    return modules


def count_cells(modules, top, predicate):
    total = 0
    for kind, count in modules[top]["cells"].items():
        if kind in modules:
            total += count * count_cells(modules, kind, predicate)
        elif predicate(kind):
            total += count
    return total


def leaf_cells(modules, top, seen=None):
    seen = set() if seen is None else seen
    for kind in modules[top]["cells"]:
        if kind in modules:
            leaf_cells(modules, kind, seen)
        else:
            seen.add(kind)
    return seen


# =============================================================================
# Cell models
# =============================================================================

def timing_free(text, sequential):
    # Timing checks drive the delayed copies of the inputs, so without them
    # each copy is tied to its input. Flop outputs get a small delay, which
    # keeps capture ahead of change behind a zero-delay clock tree.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    delayed = set(re.findall(r"\bdelayed_(\w+)", text))
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted(delayed))
    if sequential:
        text = re.sub(r"\bbuf\s*\((QN?)\s*,", r"buf #(0.1) (\1,", text)
    return re.sub(r"\nendmodule\s*$", "\n" + ties + "endmodule\n", text)


def write_models(model_dir, cells, macro_names, out_path):
    primitives = {}
    modules = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))

    missing = []
    parts = ["`timescale 1ns/1ps\n"] + [text + "\n" for text in primitives.values()]
    for cell in sorted(cells):
        if cell in macro_names:
            continue
        match = FLAVOURS.match(cell)
        source = f"{match.group('base')}_ASAP7_75t_R" if match else cell
        if source not in modules:
            missing.append(cell)
            continue
        text = re.sub(rf"^module\s+{source}\b", f"module {cell}", modules[source], flags=re.M)
        sequential = bool(re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell))
        parts.append(timing_free(text, sequential) + "\n")
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    Path(out_path).write_text("".join(parts))


# =============================================================================
# Testbench
# =============================================================================

def write_bench(path, top, ports, args, cycles, span):
    chains = None
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for kind, name, high, low in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        if kind == "output":
            lines.append(f"  wire {width}{name};")
        else:
            lines.append(f"  logic {width}{name};")
        connections.append(f"    .{name}({name})")
        if name == args.scan_in:
            chains = (high - low + 1) if high is not None else 1
    if chains is None:
        fail(f"{top} has no port {args.scan_in}")
    inputs = [(name, high, low) for kind, name, high, low in ports if kind != "output"]

    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  logic clock = 1'b0;",
        "  always #5 clock = ~clock;",
        "",
    ]
    for name in args.clocks:
        lines.append(f"  assign {name} = clock;")
    lines += [
        "",
        "  logic [63:0] state = 64'h9e3779b97f4a7c15;",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  initial begin",
    ]
    for name, high, low in inputs:
        if name in args.clocks:
            continue
        value = "1'b1" if name == args.enable else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 7);",
        "        state = state ^ (state << 17);",
        f"        {args.scan_in}[chain] = (cycle < {span}) ? 1'b0 : state[0];",
        "      end",
        "      @(posedge clock);",
        "      @(negedge clock);",
        f"      $display(\"SHIFT %0d %b %b\", cycle, {args.scan_in}, {args.scan_out});",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return chains


# =============================================================================
# Judgement
# =============================================================================

def judge(log_text, chains, span, limit, flops):
    sent = []
    seen = []
    for match in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", log_text, re.M):
        sent.append(match.group(2)[::-1])
        seen.append(match.group(3)[::-1].lower())
    if len(sent) < 2 * span + 2:
        fail(f"the simulation stopped after {len(sent)} cycles")

    faults = []
    total = 0
    tail = range(len(sent) - WINDOW, len(sent))
    for chain in range(chains):
        if any(seen[cycle][chain] not in "01" for cycle in tail):
            faults.append(f"chain {chain}: unknown values at scan_out, so it is broken")
            continue

        # The chain's own input is tried first, then the others, so that a
        # chain fed from another scan input is named as such.
        found = None
        for source in [chain] + [other for other in range(chains) if other != chain]:
            for length in range(1, span + 1):
                polarity = {int(sent[cycle - length + 1][source]) ^ int(seen[cycle][chain]) for cycle in tail}
                if len(polarity) == 1:
                    found = (source, length, polarity.pop())
                    break
            if found:
                break
        if found is None:
            faults.append(f"chain {chain}: no stream comes out within {span} cycles, so it is broken or longer")
            continue
        source, length, polarity = found
        total += length
        note = f"chain {chain}: {length} flops, {'inverted' if polarity else 'true'} at the output"
        reasons = []
        if length > limit:
            reasons.append(f"over the limit of {limit}")
        if source != chain:
            reasons.append(f"fed from scan input {source}")
        if polarity != length % 2:
            reasons.append(f"against {'an odd' if length % 2 else 'an even'} count of inversions")
        if reasons:
            faults.append(f"{note}, {', '.join(reasons)}")
        else:
            print(f"scan_shift: {note}")
    if not faults and total != flops:
        faults.append(f"the chains hold {total} flops, the netlist {flops}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan_shift: {chains} chains, {total} of {flops} scan flops, {len(faults)} faults")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all driven alike")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--limit", type=int, default=1500, help="most flops in a chain")
    parser.add_argument("--work", required=True, help="folder for the bench, models and log")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        fail("SIMULATOR is not set")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    macro_names = {Path(path).stem for path in args.macros}
    flops = count_cells(modules, args.top, lambda kind: bool(SCAN_FLOP.match(kind)))
    if flops == 0:
        fail(f"{args.top} holds no scan flop")
    write_models(args.models, leaf_cells(modules, args.top), macro_names, work / "cells.v")

    # The search reaches a quarter beyond the limit, so that a chain a little
    # too long is measured rather than taken for a broken one.
    span = args.limit + args.limit // 4
    cycles = 2 * span + WINDOW
    chains = write_bench(work / "scan_shift_tb.sv", args.top, modules[args.top]["ports"], args, cycles, span)

    command = shlex.split(simulator) + [str(work / "scan_shift_tb.sv"), str(work / "cells.v")] \
        + args.macros + args.netlist
    with open(work / "simulation.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = (work / "simulation.log").read_text()
    if status != 0:
        print(log_text[-3000:])
        fail(f"the simulator ended with exit {status}")

    sys.exit(0 if judge(log_text, chains, span, args.limit, flops) else 1)


if __name__ == "__main__":
    main()
