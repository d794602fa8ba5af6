#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py    Read-back of the hand-off views against the layout
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

PASS, FAIL = 0, 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# =============================================================================
# DEF
# =============================================================================

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CannotRun(f"no {name} section in the DEF")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise CannotRun(f"{path}: no DIEAREA")
    die = tuple(int(value) for value in die.groups())
    pins = {}
    for entry in ("\n" + def_section(text, "PINS")).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise CannotRun(f"{path}: pin {name} has a port without a location")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise CannotRun(f"{path}: pin {name} has orientation {orientation}, which is not read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, x + int(x1) - die[0], y + int(y1) - die[1],
                            x + int(x2) - die[0], y + int(y2) - die[1]))
        if not direction or not shapes:
            raise CannotRun(f"{path}: pin {name} has no direction or no shape")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
    blockages = defaultdict(list)
    blockage_text = ""
    if re.search(r"^BLOCKAGES \d+ ;", text, re.MULTILINE):
        blockage_text = def_section(text, "BLOCKAGES")
    for layer, x1, y1, x2, y2 in re.findall(
            r"- LAYER (\w+)[^\n]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockage_text):
        blockages[layer].append((int(x1), int(y1), int(x2), int(y2)))
    return text, die, pins, blockages


def metal_spans(text, layer, width, vias):
    """x extents of the layout's vertical wires, patches and vias on one layer."""
    spans = []
    point = r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
    head = r"(?:ROUTED|NEW) "
    wires = re.compile(rf"{head}{layer}(?: (\d+))?(?: \+ SHAPE \w+)?(?: TAPER)? {point} \( (\*|-?\d+) ")
    for wire_width, x1, _, x2 in wires.findall(text):
        if x2 in ("*", x1):
            half = int(wire_width or width) // 2
            spans.append((int(x1) - half, int(x1) + half))
    patches = re.compile(rf"{head}{layer} {point} RECT \( (-?\d+) -?\d+ (-?\d+) -?\d+ \)")
    for x, _, left, right in patches.findall(text):
        spans.append((int(x) + int(left), int(x) + int(right)))
    cuts = re.compile(rf"{head}M\d+(?: \d+)?(?: \+ SHAPE \w+)? {point} ({vias})\b")
    for x, _, _ in cuts.findall(text):
        spans.append((int(x) - width // 2, int(x) + width // 2))
    return spans


# =============================================================================
# Abstract and Liberty
# =============================================================================

def read_dump(path):
    size = None
    layers = {}
    pins = defaultdict(lambda: ["", "", set()])
    obstructions = defaultdict(list)
    liberty = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "size" and len(words) == 3:
            size = (int(words[1]), int(words[2]))
        elif words[0] == "layer" and len(words) == 4:
            layers[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "pin" and len(words) == 9:
            pin = pins[words[1]]
            pin[0], pin[1] = words[2], words[3]
            pin[2].add((words[4],) + tuple(int(value) for value in words[5:9]))
        elif words[0] == "obs" and len(words) == 6:
            obstructions[words[1]].append(tuple(int(value) for value in words[2:6]))
        elif words[0] == "liberty" and len(words) == 6:
            liberty[words[1]] = tuple(words[2:])
        else:
            raise CannotRun(f"{path}:{number}: cannot read: {line}")
    if size is None or not pins or not liberty:
        raise CannotRun(f"{path}: no size, pins or Liberty pins")
    return size, layers, pins, obstructions, liberty


def hold_exempt(sdc_path):
    """Input ports that the constraints free of hold, with a reason above."""
    ports = set()
    for names in re.findall(r"set_false_path -hold -from \[get_ports \{?([^\]}]+)\}?\]", read_text(sdc_path)):
        ports.update(names.split())
    return ports


def unread_inputs(path):
    """Inputs that the sign-off configuration lists as unread, with a reason."""
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    names = set()
    for allowance in configuration.get("allow", []):
        if allowance.get("what") == "unread_input":
            names.update(allowance.get("names", []))
    return names


def liberty_arcs(path):
    """{pin: set of timing types} and the clock pins with tree delays."""
    text = read_text(path)
    if "Estimates." not in text.split("library", 1)[0]:
        raise CannotRun(f"{path}: no estimates note at its head")
    arcs = defaultdict(set)
    for pin, body in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.DOTALL):
        arcs[pin].update(re.findall(r"timing_type\s*:\s*(\w+)", body))
    if not arcs:
        raise CannotRun(f"{path}: no pin read")
    return arcs


def check_lef(arguments):
    failures = []
    _, die, def_pins, blockages = read_def(arguments.def_file)
    size, layers, lef_pins, obstructions, liberty = read_dump(arguments.dump)
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        failures.append(f"size {size} against the DEF's {width} x {height}")

    # Pins
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            failures.append(f"pin {name} is in the DEF and not in the abstract")
            continue
        if name not in def_pins:
            failures.append(f"pin {name} is in the abstract and not in the DEF")
            continue
        direction, use, shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if direction != lef_direction:
            failures.append(f"pin {name} is {lef_direction} in the abstract and {direction} in the DEF")
        if shapes != lef_shapes:
            failures.append(f"pin {name}: shapes {sorted(lef_shapes)[:2]} against {sorted(shapes)[:2]} in the DEF")
        if lef_use in ("POWER", "GROUND") and {shape[0] for shape in lef_shapes} != {arguments.supply}:
            failures.append(f"supply pin {name} is not on {arguments.supply} alone")

    # Obstructions
    whole = (0, 0, width, height)
    for layer in arguments.closed:
        if whole not in obstructions.get(layer, []):
            failures.append(f"{layer} is not closed over the outline")
    free_tracks = 0
    if arguments.reserved:
        layer = arguments.reserved
        centres = sorted((x1 + x2) // 2 - die[0] for x1, y1, x2, y2 in blockages[layer]
                         if y1 == die[1] and y2 == die[3])
        if not centres:
            failures.append(f"no reserved {layer} track in the DEF")
        wire_width, spacing = layers[layer]
        half = wire_width // 2 + spacing
        expected = []
        left = 0
        for centre in centres:
            if centre - half > left:
                expected.append((left, 0, centre - half, height))
            left = centre + half
        if left < width:
            expected.append((left, 0, width, height))
        if sorted(obstructions.get(layer, [])) != expected:
            failures.append(f"{layer} obstructions leave other tracks free than the {len(centres)} reserved ones")
        free_tracks = len(centres)
        # Routed wires and stripes of the layout on a free track
        spans = metal_spans(read_text(arguments.def_file), layer, wire_width, arguments.vias)
        if not spans:
            failures.append(f"no routed {layer} metal found in the DEF to check against the free tracks")
        for left, right in spans:
            index = bisect.bisect_right(centres, left - die[0] - half)
            if index < len(centres) and centres[index] - half < right - die[0]:
                failures.append(f"{layer} metal from x {left} to {right} lies within a free track's keep-out")
        print(f"views lef: {len(spans)} {layer} wires, patches and vias of the layout kept off the free tracks")

    # Liberty pins and arcs
    signal_pins = {name for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    if set(liberty) != signal_pins:
        failures.append(f"Liberty pins differ from the abstract's: "
                        f"{sorted(set(liberty) ^ signal_pins)[:6]}")
    exempt = hold_exempt(arguments.sdc)
    unread = unread_inputs(arguments.signoff)
    arcs = liberty_arcs(arguments.liberty)
    clocks = [name for name, entry in liberty.items() if entry[1] == "clock"]
    for name, (direction, kind, setup, hold) in sorted(liberty.items()):
        if name in lef_pins and direction != lef_pins[name][0].lower():
            failures.append(f"pin {name} is {direction} in the Liberty and {lef_pins[name][0]} in the abstract")
        if kind == "clock":
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= arcs.get(name, set()):
                failures.append(f"clock {name} has no clock tree delays in the Liberty")
            continue
        if name in unread:
            continue
        if setup in ("0", "none"):
            failures.append(f"{kind} {name} has no timed setup arc")
        if hold in ("0", "none") and name not in exempt:
            failures.append(f"{kind} {name} has no timed hold arc")
    print(f"views lef: {arguments.level}: {len(def_pins)} pins, {len(liberty)} Liberty pins, "
          f"{len(clocks)} clocks, {free_tracks} free {arguments.reserved or 'reserved'} tracks, "
          f"{len(exempt)} inputs free of hold, {len(unread)} unread")
    return failures


# =============================================================================
# Constraints
# =============================================================================

def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            raise CannotRun(f"{path}: no {key}")
    return figures


def log_clean(path):
    inside = False
    warnings = []
    for line in read_text(path).splitlines():
        if line.startswith("Views: constraints begin"):
            inside = True
        elif line.startswith("Views: constraints end"):
            inside = False
        elif line.startswith("[ERROR") or (inside and line.startswith("[WARNING")):
            warnings.append(line)
    return warnings


def check_sdc(arguments):
    failures = []
    rows = []
    for name, project, handoff, judged in arguments.case:
        # The project's helper times the design while its file is read, so
        # only the hand-off constraints must read without a warning.
        for warning in log_clean(handoff + ".log"):
            failures.append(f"{name} hand-off: {warning}")
        first = read_figures(project + ".figures")
        second = read_figures(handoff + ".figures")
        checks = [check for check in judged.split(",") if check in ("setup", "hold")]
        row = [name]
        for key in ("setup_wns", "hold_wns", "setup_inputs", "setup_outputs", "hold_inputs", "hold_outputs"):
            left, right = first.get(key, "none"), second.get(key, "none")
            row += [left, right]
            if key.endswith("_wns") and key.split("_")[0] in checks:
                difference = float(right) - float(left)
                if difference > arguments.optimistic or -difference > arguments.pessimistic:
                    failures.append(f"{name}: {key} {right} ps against {left} ps with the project's constraints")
        rows.append(row + [" ".join(checks) or "-"])
    if not any(row[-1] != "-" for row in rows):
        raise CannotRun("no case at a judged corner")
    header = ["case", "setup", "", "hold", "", "setup in", "", "setup out", "", "hold in", "", "hold out", "", "judged"]
    line = "%-24s" + " %9s" * 12 + "  %s"
    print(line % tuple(header))
    print(line % tuple([""] + ["project", "hand-off"] * 6 + [""]))
    for row in rows:
        print(line % tuple(row))
    return failures


# =============================================================================
# GDS
# =============================================================================

def check_gds(arguments):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout module is missing")
    failures = []
    _, die, _, _ = read_def(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.level]:
        failures.append(f"top cells {tops}, expected {arguments.level}")
        return failures
    top = layout.top_cell()
    box = top.dbbox()
    scale = 1000
    outline = db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale)
    margin = outline.enlarged(0.0005, 0.0005)
    if not (margin.contains(box.p1) and margin.contains(box.p2)):
        failures.append(f"shapes at {box} reach outside the outline {outline}")
    counts = defaultdict(int)
    for instance in top.each_inst():
        counts[instance.cell.name] += 1
    for name, count in arguments.expect:
        if counts.get(name, 0) != int(count):
            failures.append(f"{counts.get(name, 0)} instances of {name}, expected {count}")
    print(f"views gds: {arguments.level}: top cell {tops[0]}, {sum(counts.values())} instances, "
          f"extent {box.width():.3f} x {box.height():.3f} um in an outline of "
          f"{outline.width():.3f} x {outline.height():.3f} um")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract and Liberty against the DEF")
    lef.add_argument("--level", required=True)
    lef.add_argument("--dump", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--liberty", required=True)
    lef.add_argument("--sdc", required=True)
    lef.add_argument("--signoff", required=True, help="the level's sign-off configuration")
    lef.add_argument("--closed", nargs="+", required=True)
    lef.add_argument("--supply", required=True)
    lef.add_argument("--reserved", default="")
    lef.add_argument("--vias", default=r"VIA67|VIA78|via6_7\w*|via7_8\w*",
                     help="pattern of the via names that land on the reserved layer")

    sdc = commands.add_parser("sdc", help="worst slacks with both constraints")
    sdc.add_argument("--case", nargs=4, action="append", required=True,
                     metavar=("NAME", "PROJECT", "HANDOFF", "CHECKS"),
                     help="figures of both sessions, and the checks (setup,hold) that must agree")
    sdc.add_argument("--optimistic", type=float, required=True, help="ps the hand-off slack may lie above")
    sdc.add_argument("--pessimistic", type=float, required=True, help="ps the hand-off slack may lie below")

    gds = commands.add_parser("gds", help="top cell and outline of the GDS")
    gds.add_argument("--level", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--expect", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"))

    arguments = parser.parse_args()
    try:
        failures = {"lef": check_lef, "sdc": check_sdc, "gds": check_gds}[arguments.command](arguments)
    except CannotRun as error:
        print(f"views {arguments.command}: cannot run: {error}")
        return CANNOT_RUN
    except Exception as error:
        print(f"views {arguments.command}: cannot run: {type(error).__name__}: {error}")
        return CANNOT_RUN
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"views {arguments.command}: FAIL, {len(failures)} mismatches")
        return FAIL
    print(f"views {arguments.command}: PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
