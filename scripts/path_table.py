#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_table.py    Worst setup and hold paths of a build
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
PIN = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
OUTPUT_PIN = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
REGISTER_SUFFIX = re.compile(r"\$_\w+?_(?=/|$)")


def short_name(name):
    return REGISTER_SUFFIX.sub("", name)


def short_cell(cell):
    return cell.split("_ASAP7")[0]


def read_paths(report, scale, output_pins=False):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", report.read_text())[1:]:
        lines = block.splitlines()
        start = lines[0].split()[1]
        endpoint = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        kind = next(line.split()[-1] for line in lines if line.startswith("Path Type: "))
        slack_line = next(line for line in lines if "slack (" in line)

        # Data path: from the launch pin or input port to the first data arrival
        stages = []
        end_pin = endpoint
        launched = False
        for line in lines:
            if "data arrival time" in line:
                break
            pin = PIN.match(line)
            stage = STAGE.match(line)
            output = OUTPUT_PIN.match(line) if output_pins else None
            if output:
                # Reports without fields list output pins alone, one a cell
                if not launched:
                    launched = output[3].startswith(start + "/")
                    if not launched:
                        continue
                if output[4] in ("in", "out"):
                    continue
                cell = short_cell(output[4])
                if output[3].startswith(start + "/"):
                    cell += " clock-to-Q"
                stages.append((float(output[1]) * scale, cell, output[3]))
                end_pin = output[3]
                continue
            if not launched:
                if pin and pin[4].startswith(start + "/"):
                    launched = True
                elif stage and stage[6] == start and stage[7] == "in":
                    launched = True
                continue
            if stage and stage[7] not in ("in", "out"):
                cell = short_cell(stage[7])
                if stage[6].startswith(start + "/"):
                    cell += " clock-to-Q"
                stages.append((float(stage[4]) * scale, cell, stage[6]))
            elif pin:
                end_pin = pin[4]

        # A full adder shows its carry and its sum as two stages of one cell.
        instances = {pin.rsplit("/", 1)[0] for _, _, pin in stages} - {start}
        paths.append({
            "start": short_name(start),
            "end": short_name(end_pin),
            "kind": kind,
            "slack": float(slack_line.split()[0]) * scale,
            "levels": len(instances),
            "largest": sorted(stages, reverse=True)[:3],
        })
    return paths


def worst(reports, kind, scale):
    found = []
    for corner, report in reports:
        for path in read_paths(report, scale):
            if path["kind"] == kind:
                found.append((path["slack"], corner, path))
    if not found:
        sys.exit(f"path_table: no {kind} path in {[str(report) for _, report in reports]}")
    slack, corner, path = min(found, key=lambda item: item[0])
    return corner, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, for the note")
    parser.add_argument("--part", default="lsdm_part", help="sign-off folder of the partition, lsdm_part_l4 for 2.0")
    parser.add_argument("--top", default="lsdm_top", help="sign-off folder of the top, lsdm_top_eco for 1.1")
    parser.add_argument("--flat", default="flat_timing/flat", help="flat timing folder in the build")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="a stage's setup report instead of the sign-off's, one a level")
    args = parser.parse_args()
    build = Path(args.build)

    rows = []
    if args.report:
        for item in args.report:
            level, report = item.split("=", 1)
            found = [path for path in read_paths(build / report, 1.0, output_pins=True) if path["kind"] == "max"]
            if not found:
                sys.exit(f"path_table: no setup path in {build / report}")
            rows.append((level, "func", "setup", "SS", min(found, key=lambda path: path["slack"])))
        print_table(rows, args.run)
        return

    for level, folder in ((args.part, args.part), (args.top, args.top)):
        timing = build / "signoff" / folder / "timing"
        for mode in ("func", "shift"):
            for check, kind in (("setup", "max"), ("hold", "min")):
                reports = [(corner, timing / mode / corner / f"{check}.rpt") for corner in ("SS", "TT", "FF")]
                corner, path = worst(reports, kind, 1000.0)
                rows.append((level, mode, check, corner, path))

    flat = build / args.flat
    for mode in ("func", "shift"):
        reports = [(corner, flat / f"{mode}.{corner}.rpt") for corner in ("slow", "fast")]
        for check, kind in (("setup", "max"), ("hold", "min")):
            corner, path = worst(reports, kind, 1.0)
            rows.append(("flat", mode, check, corner, path))

    print_table(rows, args.run)


def print_table(rows, run):
    header = ("Level", "Mode", "Check", "Startpoint", "Endpoint", "Slack (ps)", "Levels", "Largest stages (ps)")
    cells = []
    for level, mode, check, corner, path in rows:
        largest = ", ".join(f"{cell} {delay:.1f}" for delay, cell, _ in path["largest"])
        cells.append((level, mode, f"{check}, {corner}", path["start"], path["end"],
                      f"{path['slack']:+.1f}", str(path["levels"]), largest))

    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Generated by scripts/path_table.py from the reports of run {run}.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
