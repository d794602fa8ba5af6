#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_faults.py    Planted RTL faults against the protocol assertions
# -----------------------------------------------------------------------------
"""Build one RTL copy that holds every planted fault, switched by +fault=N, and
require that each fault is caught first by its own assertion and by no other."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_LIMIT = 300
BUILD_LIMIT = 1800


@dataclass
class Fault:
    assertion: str
    file: str
    edits: list
    plusargs: str
    description: str
    derivative_plusargs: str = ""


# =============================================================================
# Faults
# =============================================================================

# FAULT in an edit stands for this fault's select, true only in its own run.
FAULTS = [
    Fault("splitter_word_credits", "lsdm_splitter.sv",
          [("credits[p] <= 4'(INPUT_BUFFER_WORDS);",
            "credits[p] <= 4'(INPUT_BUFFER_WORDS + int'(FAULT));")],
          "+test=basic +seed=1",
          "splitter starts with nine word credits"),
    Fault("splitter_slot_credits", "lsdm_splitter.sv",
          [("(in_block || slot_free[block_partition])",
            "(in_block || slot_free[block_partition] || FAULT)")],
          "+test=stalls +seed=3",
          "splitter starts a block without a free slot"),
    Fault("assembler_output_credits", "lsdm_assembler.sv",
          [("end else if (advance && !issue) begin",
            "end else if (advance && (!issue || FAULT)) begin")],
          "+test=basic +seed=1",
          "assembler frees a slot when a word leaves and a credit goes out together"),
    Fault("buffer_word_credits", "lsdm_part_input_buffer.sv",
          [("word_credit <= pop;",
            "word_credit <= FAULT ? push : pop;")],
          "+test=workload",
          "input buffer returns a credit when a word arrives",
          "+test=stalls +seed=3"),
    Fault("store_word_space", "lsdm_bit_store.sv",
          [("assign space = used != 4'(WORDS);",
            "assign space = used != 4'(WORDS + int'(FAULT));")],
          "+test=workload",
          "bit store takes an eleventh word",
          "+test=stalls +seed=3"),
    Fault("lookup_slot_credits", "lsdm_lookup.sv",
          [("assign slot_write = entry_valid && (entry_context == CONTEXT_BITS'(c));",
            "assign slot_write = entry_valid && (entry_context == CONTEXT_BITS'(c)"
            " || (FAULT && c == 0 && entry_context == CONTEXT_BITS'(1)));")],
          "+test=basic +seed=1",
          "lookup of context 1 also loads the slot of context 0"),
    Fault("reorder_output_credits", "lsdm_reorder.sv",
          [("credits      <= credits + {3'b000, credit} - {3'b000, issue};",
            "credits      <= credits + {3'b000, credit} - {3'b000, issue && !FAULT};")],
          "+test=basic +seed=1",
          "reorder keeps the credit of each word it reads"),
    Fault("reorder_bank_unread", "lsdm_reorder.sv",
          [("assign bank_ready = (open_groups == 2'd0)",
            "assign bank_ready = FAULT || (open_groups == 2'd0)")],
          "+test=modeswitch +seed=4",
          "reorder reports a bank ready while the next one waits to swap"),
    Fault("group_start_blocks_whole", "lsdm_step.sv",
          [("slots_ready && words_ready && bank_ready",
            "slots_ready && (words_ready || FAULT) && bank_ready")],
          "+test=stalls +seed=3",
          "group starts on loaded slots without the whole payload"),
    Fault("lane_within_stored_bits", "lsdm_lane.sv",
          [("if (stage1_words != 4'd0) begin",
            "if (stage1_words != 4'd0 || FAULT) begin")],
          "+test=basic +seed=1",
          "lane reads past the last word of its block"),
    Fault("control_row_write_idle", "lsdm_control.sv",
          [("assign in_use_comp     = (ctrl_enable && ctrl_mode == row_mode) || inflight_any[row_mode];",
            "assign in_use_comp     = (ctrl_enable && ctrl_mode == row_mode)"
            " || (inflight_any[row_mode] && !FAULT);")],
          "+test=modeswitch +seed=4",
          "control accepts a row of a mode with blocks in flight"),
    Fault("control_interval_write_idle", "lsdm_control.sv",
          [("ctrl_enable || (inflight_any != '0) ||",
            "((ctrl_enable || (inflight_any != '0)) && !FAULT) ||")],
          "+test=registers +seed=11",
          "control accepts an interval entry while enabled or with blocks in flight"),
    Fault("part_interval_write_idle", "lsdm_control.sv",
          [("|| partition_busy;",
            "|| (partition_busy && !FAULT);")],
          "+test=modeswitch +seed=4",
          "control accepts an interval entry while a partition is busy"),
    Fault("lookup_latency", "lsdm_lookup.sv",
          [("loaded       <= entry_valid;",
            "loaded       <= FAULT ? read_valid : entry_valid;")],
          "+test=basic +seed=1",
          "lookup reports its load one cycle early"),
    Fault("swap_latency", "lsdm_assembler.sv",
          [("assign push        = input_valid && !(load && queue_empty);",
            "assign push        = input_valid && !(load && queue_empty && !FAULT);"),
           ("map_valid <= !queue_empty || input_valid;",
            "map_valid <= !queue_empty || (input_valid && !FAULT);"),
           ("assign advance     = load && (!queue_empty || input_valid);",
            "assign advance     = load && (!queue_empty || (input_valid && !FAULT));")],
          "+test=basic +seed=1",
          "assembler queues every word, one cycle more to map_data"),

    # Checks of tests/assertions/bound
    Fault("port_read_data_stable", "lsdm_control.sv",
          [("    if (start && !(table_write || table_read)) begin\n      read_data <= register_value;",
            "    if (FAULT && reset) begin\n      read_data <= '0;\n"
            "    end else if (start && !(table_write || table_read)) begin\n      read_data <= register_value;")],
          "+test=resets +seed=5",
          "control clears read_data in a dsp_clk reset"),
    Fault("control_hold_before_request", "lsdm_control.sv",
          [("  logic request_sync;\n",
            "  logic request_sync;\n  logic request_stages;\n  logic request_once;\n"),
           ("    .data_out (request_sync)\n  );\n",
            "    .data_out (request_stages)\n  );\n\n"
            "  always_ff @(posedge dsp_clk) begin\n    request_once <= request;\n  end\n\n"
            "  assign request_sync = FAULT ? request_once : request_stages;\n")],
          "+test=basic +seed=1",
          "control synchronizes the request in one stage"),
    Fault("control_hold_while_request", "lsdm_reg_port.sv",
          [("    if (start) begin\n      hold_write <= reg_write;",
            "    if (start || (FAULT && !reg_req)) begin\n      hold_write <= reg_write;")],
          "+test=resets +seed=5",
          "port loads the held access whenever reg_req is low"),
    # The edit below matches the line as the fault above leaves it
    Fault("control_read_data_stable", "lsdm_control.sv",
          [("if (start && !(table_write || table_read)) begin",
            "if ((start || (FAULT && ack)) && !(table_write || table_read)) begin")],
          "+test=basic +seed=1",
          "control reloads read_data while ack is up"),
    Fault("control_access_time", "lsdm_step.sv",
          [("assign config_grant  = config_request && !step_read;",
            "assign config_grant  = config_request && !step_read && !(FAULT && active);")],
          "+test=basic +seed=1",
          "interval table granted only between groups"),
    Fault("control_read_one_partition", "lsdm_control.sv",
          [("cfg_req    <= table_write ? '1 : read_select;",
            "cfg_req    <= (table_write || FAULT) ? '1 : read_select;")],
          "+test=basic +seed=1",
          "control sends a table read to every partition"),
    Fault("control_done_pending", "lsdm_control.sv",
          [("pending    <= table_write ? '1 : read_select;",
            "pending    <= (table_write && !FAULT) ? '1 : read_select;")],
          "+test=basic +seed=1",
          "control waits on one partition for a table write"),
    Fault("control_inflight_wrap", "lsdm_control.sv",
          [("inflight[m] <= inflight[m] - 1'b1;",
            "inflight[m] <= inflight[m] - INFLIGHT_BITS'(!FAULT);")],
          "+test=basic +seed=1",
          "in-flight count never counts down"),
    Fault("control_inflight_underflow", "lsdm_control.sv",
          [("assign decrement = lookup_any && lookup_mode == 2'(m);",
            "assign decrement = lookup_any && (lookup_mode == 2'(m) || FAULT);")],
          "+test=basic +seed=1",
          "a lookup counts down every mode"),
    Fault("control_lookup_one_hot", "lsdm_spine_row.sv",
          [("blk_valid[i] <= row_hit && bus_partition[1:0] == 2'(i);",
            "blk_valid[i] <= row_hit && (bus_partition[1:0] == 2'(i)"
            " || (FAULT && i == 1 && bus_partition[1:0] == 2'd0 && bus_first));")],
          "+test=basic +seed=1",
          "spine sends the first word of a block to the next partition too"),
    Fault("splitter_position_stale", "lsdm_splitter.sv",
          [("assign prefix_pending = !in_block && !desc_valid &&",
            "assign prefix_pending = !in_block && (!desc_valid || FAULT) &&")],
          "+test=basic +seed=1",
          "splitter reads the prefix position while a descriptor waits"),
    Fault("splitter_stored_words", "lsdm_splitter.sv",
          [("assign head           = prefix_pending ? prefix_position[POSITION_BITS-1:6] :",
            "assign head           = prefix_pending ? prefix_position[POSITION_BITS-1:6] - WORD_BITS'(FAULT) :")],
          "+test=stalls +seed=3",
          "splitter takes the head one word before a pending prefix"),
    Fault("splitter_payload_distance", "lsdm_splitter.sv",
          [("assign payload_distance = tail - payload_position[POSITION_BITS-1:6];",
            "assign payload_distance = tail - payload_position[POSITION_BITS-1:6] + WORD_BITS'(FAULT);")],
          "+test=stalls +seed=3",
          "splitter counts the word in its input register as stored"),
]

FAULT_PACKAGE = """\
// Generated by tests/assertions/run_faults.py: the fault select of one run
package lsdm_faults;

  function automatic int read_selected();
    int selected;
    if (!$value$plusargs("fault=%d", selected)) selected = -1;
    return selected;
  endfunction

  int selected = read_selected();

endpackage
"""

ASSERTION_LINE = re.compile(r"ASSERTION (\w+)")

# Restored checks, bound beside the bench's own assertions
BOUND = ROOT / "tests" / "assertions" / "bound"


@dataclass
class Bench:
    rtl: list
    tb: Path
    defines: list
    cases: str
    lanes: int


# A design names the patched copy as build/eco/src, which eco_src moves
def design_path(name, eco_src):
    if eco_src is not None and Path(name).parts[:3] == ("build", "eco", "src"):
        return ROOT / eco_src / Path(*Path(name).parts[3:])
    return ROOT / name


# The design file names the RTL, the bench, the lane define and the case
# root. Without one the copy is rtl/ with the bench of tb/.
def read_design(name, eco_src):
    design = json.loads((ROOT / name).read_text())
    bench = design["bench"]
    tb_file = next((design_path(path, eco_src) for path in bench["files"]
                    if Path(path).name == f"{bench['top']}.sv"), None)
    if tb_file is None:
        fail(f"no {bench['top']}.sv among the bench files of {name}")
    rtl = [design_path(path, eco_src) for path in design["files"]]
    for path in rtl + [tb_file.parent / "assertions", ROOT / bench["data"][0]]:
        if not path.exists():
            fail(f"missing {path}")
    defines = bench.get("defines") or design.get("defines") or []
    lanes = next((int(define.split("=")[1]) for define in defines if define.startswith("LSDM_LANES=")), 3)
    return Bench(rtl, tb_file.parent, defines, bench["data"][0], lanes)


def fail(message):
    print(f"run_faults: {message}")
    sys.exit(2)


# =============================================================================
# RTL copy and build
# =============================================================================

def plant(work, bench):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    if bench is None:
        shutil.copytree(ROOT / "rtl", rtl)
    else:
        shutil.copytree(ROOT / "rtl" / "macros", rtl / "macros")
        for path in bench.rtl:
            shutil.copy2(path, rtl / path.name)
    for number, fault in enumerate(FAULTS):
        path = rtl / fault.file
        text = path.read_text()
        for old, new in fault.edits:
            if text.count(old) != 1:
                fail(f"fault {fault.assertion}: '{old}' is not found once in {fault.file}")
            text = text.replace(old, new.replace("FAULT", f"(lsdm_faults::selected == {number})"))
        path.write_text(text)
    (work / "lsdm_faults.sv").write_text(FAULT_PACKAGE)
    return rtl


def build(work, rtl, jobs, bench):
    tb = ROOT / "tb" if bench is None else bench.tb
    sources = [f"+define+{define}" for define in bench.defines] if bench else []
    sources += [str(work / "lsdm_faults.sv"), str(rtl / "lsdm_pkg.sv"), str(tb / "lsdm_fault_pkg.sv")]
    sources += sorted(str(path) for path in rtl.glob("*.sv") if path.name != "lsdm_pkg.sv")
    # The bench's own SRAM models stand in for those of rtl/macros
    models = tb / "models"
    sources += sorted(str(path) for path in (rtl / "macros").glob("*.sv") if not (models / path.name).exists())
    sources += sorted(str(path) for path in models.glob("*.sv"))
    sources += sorted(str(path) for path in (tb / "cells").glob("*.sv"))
    sources += [str(tb / "lsdm_tb.sv")]
    sources += sorted(str(path) for path in (tb / "assertions").glob("*.sv"))
    sources += sorted(str(path) for path in BOUND.glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "lsdm_tb", "-Mdir", str(work / "obj"), "-o", "lsdm_tb"] + sources
    log = work / "build.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"the build ran over {BUILD_LIMIT} s, log in {log}")
    if status != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-30:]))
        fail(f"the build failed, log in {log}")


# =============================================================================
# Runs
# =============================================================================

def run(work, name, number, plusargs):
    log = work / "logs" / f"{name}.log"
    command = [str(work / "obj" / "lsdm_tb"), "+verilator+seed+1", f"+fault={number}"]
    command += plusargs.split() + ["+period_ns=0.941"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    fired = ASSERTION_LINE.findall(text)
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text
    return status, passed, fired, seconds, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the RTL copy, build and logs")
    parser.add_argument("--jobs", type=int, default=3, help="build jobs")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--only", help="comma-separated assertion names")
    parser.add_argument("--design", help="design file, as design.json or designs/lsdm_top_l4.json")
    parser.add_argument("--eco-src", help="folder of the patched copy that the design names build/eco/src")
    args = parser.parse_args()

    if not list(BOUND.glob("*.sv")):
        fail(f"no assertion file in {BOUND}")
    bench = read_design(args.design, args.eco_src) if args.design else None
    if bench is not None:
        # At four lanes the workload never fills an input buffer or a bit
        # store, so the faults that need a full one take a run with stalls.
        for fault in FAULTS:
            plusargs = fault.derivative_plusargs if bench.lanes == 4 and fault.derivative_plusargs else fault.plusargs
            fault.plusargs = f"{plusargs} +cases={bench.cases}"
        print(f"design {args.design}: bench of {bench.tb}, cases {bench.cases}, "
              f"defines {' '.join(bench.defines) or 'none'}")

    work = Path(args.work).resolve()
    (work / "logs").mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    if not args.no_build:
        build(work, plant(work, bench), args.jobs, bench)
    elif not (work / "obj" / "lsdm_tb").exists():
        fail("--no-build given, but there is no build")
    print(f"build {time.monotonic() - start:.0f} s")

    # The copy with no fault selected must pass like the RTL itself
    status, passed, fired, seconds, text = run(work, "no_fault", -1, FAULTS[0].plusargs)
    if not passed or fired:
        fail(f"the copy with no fault did not pass (exit {status}, assertions {fired or 'none'})")
    print(f"{'PASS':6} {'no fault':30} {seconds:6.1f} s  {FAULTS[0].plusargs}")

    selected = set(args.only.split(",")) if args.only else None
    wrong = 0
    for number, fault in enumerate(FAULTS):
        if selected is not None and fault.assertion not in selected:
            continue
        status, passed, fired, seconds, text = run(work, fault.assertion, number, fault.plusargs)
        others = sorted(set(name for name in fired if name != fault.assertion))
        if not fired:
            verdict = "MISSED"
            detail = "bench failed without an assertion" if not passed else "run passed"
        elif fired[0] != fault.assertion or others:
            verdict = "OTHER"
            detail = f"fired {', '.join(dict.fromkeys(fired))}"
        else:
            verdict = "CAUGHT"
            detail = fault.description
        if verdict != "CAUGHT":
            wrong += 1
        print(f"{verdict:6} {fault.assertion:30} {seconds:6.1f} s  {fault.plusargs:28}  {detail}")

    print(f"faults took {time.monotonic() - start:.0f} s with the build")
    if wrong:
        print(f"run_faults: {wrong} faults not caught by their own assertion")
        sys.exit(1)
    print("run_faults: every fault caught by its own assertion")


if __name__ == "__main__":
    # A crash must not read as a verdict
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
