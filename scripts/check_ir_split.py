#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_ir_split.py    Static IR drop of both levels against their shares
# -----------------------------------------------------------------------------
"""Exit 0 when the static IR drop of every level lies within its share and
the levels together within the block's limit, 1 when one is over, and 2 when
a figure or a share cannot be read."""

import argparse
import json
import re
import sys
from pathlib import Path

BLOCK_LIMIT_PCT = 3.0


def cannot_run(message):
    print(f"ir-split: {message}")
    sys.exit(2)


def share_of(limits_path):
    try:
        text = Path(limits_path).read_text()
    except OSError as error:
        cannot_run(f"cannot read {limits_path}: {error}")
    match = re.search(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)", text, re.M)
    if not match:
        cannot_run(f"{limits_path} gives no ir_drop_pct")
    return float(match[1])


def drop_of(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        cannot_run(f"cannot read {report_path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        cannot_run(f"{report_path} has no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIMITS", "REPORT"),
                        help="a level's name, its limits file and its sign-off report")
    args = parser.parse_args()

    total_share = 0.0
    total_drop = 0.0
    misses = 0
    print(f"{'Level':<12} {'Drop %':>8} {'Share %':>8}")
    for name, limits, report in args.level:
        share = share_of(limits)
        drop = drop_of(report)
        total_share += share
        total_drop += drop
        verdict = "ok" if drop <= share else "OVER"
        misses += drop > share
        print(f"{name:<12} {drop:8.3f} {share:8.3f}  {verdict}")

    if total_share > BLOCK_LIMIT_PCT + 1e-9:
        print(f"FAIL the shares add up to {total_share:.2f}%, over the block's {BLOCK_LIMIT_PCT}%")
        misses += 1
    if total_drop > BLOCK_LIMIT_PCT:
        print(f"FAIL the drops add up to {total_drop:.3f}%, over the block's {BLOCK_LIMIT_PCT}%")
        misses += 1
    for name, limits, report in args.level:
        if drop_of(report) > share_of(limits):
            print(f"FAIL {name} drops {drop_of(report):.3f}%, over its share of {share_of(limits):.2f}%")
    print(f"ir-split: {total_drop:.3f}% of {BLOCK_LIMIT_PCT}% over {len(args.level)} levels, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
