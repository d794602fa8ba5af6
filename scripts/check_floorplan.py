#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------
"""Exit 0 when the placed DEF and the flow's settings meet every floorplan and
scan target of their level, 1 when one is missed, and 2 when the check cannot
run (a missing or unreadable file, section or setting)."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# Project targets, which the flow's settings must also meet
TARGETS = {
    "start_utilization_pct": 53.0,
    "utilization_tolerance_pct": 1.0,
    "max_slvt_share": 0.35,
    "min_tapped_row_um": 14.0,
    "partition": {"top_layer": "M6", "supply_layer": "M6", "orientations": {"N", "FN"}},
    "top": {"top_layer": "M7", "supply_layer": "M9", "orientations": {"N", "FS"},
            "reserved_layer": "M7", "reserved_period": 3, "max_channel_um": 12.0,
            "spine_um": 50.0, "aspect": 2.0},
}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
WITHDRAWN_SHAPE = re.compile(r"(?<![0-9])256x64(?![0-9])")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP"}


class CannotRun(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        # A derivative's settings source the base file beside them first
        source = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", line)
        if source:
            settings.update(read_settings(os.path.join(os.path.dirname(path), source[1])))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}").split()
    return settings


def setting(settings, name):
    if name not in settings:
        raise CannotRun(f"the settings have no {name}")
    return settings[name]


def read_lefs(paths):
    library = {"macros": {}, "sites": {}, "vias": {}, "layers": [], "vertical": set()}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match[2]) and match[1] not in library["layers"]:
                library["layers"].append(match[1])
                if re.search(r"DIRECTION\s+VERTICAL", match[2]):
                    library["vertical"].add(match[1])
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            library["sites"][match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", match[2])
            if not size or not kind:
                raise CannotRun(f"macro {match[1]} in {path} has no SIZE or CLASS")
            library["macros"][match[1]] = {"width": float(size[1]), "height": float(size[2]),
                                           "class": kind[1], "subclass": kind[2] or ""}
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            library["vias"][match[1]] = lef_via_extents(match[2])
    if not library["macros"] or not library["layers"]:
        raise CannotRun("the LEF files hold no routing layers or no macros")
    return library


def lef_via_extents(body):
    extents, layer = {}, None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            low, high = float(words[1]), float(words[3])
            extents[layer] = max(extents.get(layer, 0.0), abs(low), abs(high))
    return extents


def statements(section):
    return [text.split() for text in section.split(";") if text.strip()]


def section(text, name, required=True):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        if required:
            raise CannotRun(f"the DEF has no {name} section")
        return ""
    return match[1]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path, library):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    corners = [(float(x) / scale, float(y) / scale) for x, y in points(die[1].split())]
    design = {
        "die": (min(x for x, y in corners), min(y for x, y in corners),
                max(x for x, y in corners), max(y for x, y in corners)),
        "rows": [], "components": [], "pins": [], "blockages": [], "tracks": {},
        "wires": [], "via_points": [], "vias": {},
    }

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x = match[1], int(match[2]), int(match[3]), \
            int(match[4]), int(match[5]), int(match[6])
        if site not in library["sites"]:
            raise CannotRun(f"no LEF site {site}")
        design["rows"].append((site, x / scale, y / scale, count_x, count_y, step_x / scale))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design["tracks"].setdefault((match[5], match[1]), []).append(
            (int(match[2]) / scale, int(match[3]), int(match[4]) / scale))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
            if word == "HALO":
                component["halo"] = [int(value) / scale for value in words[index + 1:index + 5]]
        design["components"].append(component)

    for words in statements(section(text, "PINS", required=False)):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "use": "SIGNAL", "layers": [], "rects": [], "placed": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                corner = points(words[index + 2:index + 12])[:2]
                pin["rects"].append([int(value) / scale for pair in corner for value in pair])
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        design["pins"].append(pin)

    for words in statements(section(text, "BLOCKAGES", required=False)):
        if len(words) > 3 and words[1] == "LAYER":
            corner = points(words)
            design["blockages"].append((words[2], *(int(value) / scale for pair in corner[:2] for value in pair)))

    for words in statements(section(text, "VIAS", required=False)):
        design["vias"][words[1]] = def_via_extents(words, scale)

    via_names = set(design["vias"]) | set(library["vias"])
    for name, kind in (("SPECIALNETS", "supply"), ("NETS", "signal")):
        for words in statements(section(text, name, required=False)):
            read_routing(words, scale, kind, via_names, design)
    return design


def def_via_extents(words, scale):
    extents = {}
    if "VIARULE" in words:
        values = {}
        for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            if key in words:
                start = words.index(key) + 1
                values[key] = words[start:start + count]
        if "CUTSIZE" in values and "LAYERS" in values:
            columns = int(values.get("ROWCOL", ["1", "1"])[1])
            spacing = int(values.get("CUTSPACING", ["0", "0"])[0])
            enclosure = [int(value) for value in values.get("ENCLOSURE", ["0"] * 4)]
            cut = (columns * int(values["CUTSIZE"][0]) + (columns - 1) * spacing) / 2
            bottom, _, top = values["LAYERS"]
            extents[bottom] = (cut + enclosure[0]) / scale
            extents[top] = (cut + enclosure[2]) / scale
    for index, word in enumerate(words):
        if word == "RECT":
            corner = points(words[index + 2:index + 12])[:2]
            reach = max(abs(int(value)) for value, _ in corner) / scale
            extents[words[index + 1]] = max(extents.get(words[index + 1], 0.0), reach)
    return extents


def read_routing(words, scale, kind, via_names, design):
    """Wires as (kind, layer, low x, low y, high x, high y) and vias at their points."""
    layer, width, last = None, 0.0, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
            layer, last = words[index + 1], None
            has_width = index + 2 < len(words) and words[index + 2].isdigit()
            width = int(words[index + 2]) / scale if has_width else 0.0
            index += 3 if has_width else 2
        elif word == "RECT" and index + 1 < len(words):
            corner = points(words[index + 2:index + 12])[:2]
            low_x, low_y, high_x, high_y = (int(value) / scale for pair in corner for value in pair)
            design["wires"].append((kind, words[index + 1], low_x, low_y, high_x, high_y))
            index += 2
        elif word == "(" and layer:
            close = words.index(")", index)
            x = last[0] if words[index + 1] == "*" else int(words[index + 1]) / scale
            y = last[1] if words[index + 2] == "*" else int(words[index + 2]) / scale
            if last is not None:
                half = width / 2
                design["wires"].append((kind, layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                        max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            index = close + 1
        else:
            if word in via_names and last is not None:
                design["via_points"].append((word, last))
            index += 1


# =============================================================================
# Geometry
# =============================================================================

def master_area(library, master):
    if master not in library["macros"]:
        raise CannotRun(f"no LEF macro for {master}")
    macro = library["macros"][master]
    return macro["width"] * macro["height"]


def footprint(library, component):
    macro = library["macros"][component["master"]]
    x, y = component["placed"]
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design, library):
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = library["sites"][site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + count_y * height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(first, second, margin=1e-6):
    return first[0] < second[2] - margin and second[0] < first[2] - margin \
        and first[1] < second[3] - margin and second[1] < first[3] - margin


def oriented(rect, orient):
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    return (min(x for x, y in corners), min(y for x, y in corners),
            max(x for x, y in corners), max(y for x, y in corners))


def pin_edge(pin, die):
    x, y, orient = pin["placed"]
    rect = oriented(pin["rects"][0], orient)
    low_x, low_y, high_x, high_y = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
    edges = []
    if abs(low_x - die[0]) < 1e-3:
        edges.append("left")
    if abs(high_x - die[2]) < 1e-3:
        edges.append("right")
    if abs(low_y - die[1]) < 1e-3:
        edges.append("bottom")
    if abs(high_y - die[3]) < 1e-3:
        edges.append("top")
    return edges


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def judge(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def utilization(design, library, level):
    core = core_box(design, library) if level == "partition" else design["die"]
    used = sum(master_area(library, component["master"]) for component in design["components"]
               if not WITHDRAWN_SHAPE.search(component["master"])
               and library["macros"][component["master"]]["class"] in ("CORE", "BLOCK"))
    return 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))


def check_level(level, settings, design, start, library, report):
    target = TARGETS[level]
    layers = library["layers"]
    withdrawn = [component["name"] for component in design["components"] if WITHDRAWN_SHAPE.search(component["master"])]
    components = [component for component in design["components"] if not WITHDRAWN_SHAPE.search(component["master"])]
    blocks = [component for component in components if library["macros"][component["master"]]["class"] == "BLOCK"]
    cells = [component for component in components if library["macros"][component["master"]]["class"] == "CORE"
             and library["macros"][component["master"]]["subclass"] not in PHYSICAL_CLASSES]

    unplaced = [component["name"] for component in components if component["placed"] is None]
    report.judge("placed", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")

    # Utilization
    if level == "partition":
        goal = float(setting(settings, "utilization")[0]) * 100.0
        report.judge("utilization setting", abs(goal - TARGETS["start_utilization_pct"]) < 1e-6,
                     f"the flow starts at {goal:.1f}%, the target is {TARGETS['start_utilization_pct']:.1f}%")
        value = utilization(start, library, level)
        report.judge("start utilization",
                     abs(value - TARGETS["start_utilization_pct"]) <= TARGETS["utilization_tolerance_pct"],
                     f"{value:.2f}% of the core after the scan swap, target "
                     f"{TARGETS['start_utilization_pct']:.0f}% +- {TARGETS['utilization_tolerance_pct']:.0f}")
    area = "core" if level == "partition" else "die"
    report.judge("placed utilization", True, f"{utilization(design, library, level):.2f}% of the {area}")

    # Macros and keep-outs
    if level == "partition":
        report.judge("macros", len(blocks) == 5, f"{len(blocks)} macros, 5 expected")
    else:
        partition_master = setting(settings, "partition_master")[0]
        strangers = [block["name"] for block in blocks if block["master"] != partition_master]
        report.judge("macros", len(blocks) == 8 and not strangers,
                     f"{len(blocks)} partitions, 8 expected, other blocks {strangers[:3]}")
    report.judge("no 256x64 macro", not withdrawn, f"{len(withdrawn)} instances {withdrawn[:3]}")

    wrong = [f"{block['name']} {ORIENTATION_NAMES.get(block['orient'], block['orient'])}"
             for block in blocks if block["orient"] not in target["orientations"]]
    allowed = "/".join(ORIENTATION_NAMES[name] for name in sorted(target["orientations"]))
    report.judge("macro orientation", not wrong, f"only {allowed} allowed, wrong {wrong[:3]}")

    no_halo = [block["name"] for block in blocks if not block["halo"] or min(block["halo"]) <= 0]
    report.judge("macro keep-outs", not no_halo, f"{len(no_halo)} macros without a halo {no_halo[:3]}")
    intruders = []
    for block in blocks:
        if not block["halo"] or block["placed"] is None:
            continue
        box = footprint(library, block)
        left, bottom, right, top = block["halo"]
        keep_out = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        intruders += [cell["name"] for cell in cells if cell["placed"] and overlaps(footprint(library, cell), keep_out)]
    report.judge("keep-outs free", not intruders, f"{len(intruders)} cells inside a keep-out {intruders[:3]}")

    # A short row gets no tap from the flow's tap insertion, so it passes only
    # with a tap of its own placed in it.
    tap_cell = setting(settings, "tap_cell")[0]
    taps = [component["placed"] for component in design["components"]
            if component["master"] == tap_cell and component["placed"] is not None]
    short = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width = (count_x - 1) * step_x + library["sites"][site][0]
        if width >= TARGETS["min_tapped_row_um"]:
            continue
        if not any(abs(tap_y - y) < 1e-3 and x - 1e-3 <= tap_x < x + width for tap_x, tap_y in taps):
            short.append(f"{x:.2f},{y:.2f}")
    report.judge("row lengths", not short,
                 f"{len(short)} rows shorter than {TARGETS['min_tapped_row_um']} um without a tap {short[:3]}")

    # Pins
    die = design["die"]
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    if level == "partition":
        sides = {"*": [setting(settings, "pin_edge")[0]]}
        pin_layers = set(setting(settings, "pin_layers"))
    else:
        sides = {pattern: ["left"] for pattern in setting(settings, "west_ports")}
        sides.update({pattern: ["right"] for pattern in setting(settings, "east_ports")})
        sides.update({pattern: ["bottom"] for pattern in setting(settings, "south_ports")})
        pin_layers = set(setting(settings, "pin_layers_vertical") + setting(settings, "pin_layers_horizontal"))
    misplaced = []
    for pin in signal_pins:
        edges = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(base_name(pin["name"]), pattern)]
        if pin["placed"] is None or not pin["rects"] or not edges or not set(edges[0]) & set(pin_edge(pin, die)):
            misplaced.append(pin["name"])
    report.judge("pin sides", signal_pins and not misplaced,
                 f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge {misplaced[:3]}")
    if level == "partition":
        bad_layers = [pin["name"] for pin in signal_pins if any(layer not in pin_layers for layer in pin["layers"])]
        report.judge("pin layers", not bad_layers and pin_layers <= library["vertical"],
                     f"pins on {sorted(pin_layers)}, which must be vertical, off them {bad_layers[:3]}")
    else:
        bad_layers = [pin["name"] for pin in signal_pins if any(layer not in pin_layers for layer in pin["layers"])]
        report.judge("pin layers", not bad_layers, f"pins off {sorted(pin_layers)}: {bad_layers[:3]}")
    supply_layers = {layer for pin in supply_pins for layer in pin["layers"]}
    report.judge("supply pins", supply_pins and supply_layers == {target["supply_layer"]},
                 f"supply pins on {sorted(supply_layers)}, target {target['supply_layer']}")

    # Routing layers
    top_layer = target["top_layer"]
    report.judge("routing layer setting", setting(settings, "max_routing_layer")[0] == top_layer,
                 f"the flow routes up to {setting(settings, 'max_routing_layer')[0]}, target {top_layer}")
    highest = {"signal": layers.index(top_layer), "supply": layers.index(target["supply_layer"])}
    above = [pin["name"] for pin in signal_pins if any(layers.index(layer) > highest["signal"] for layer in pin["layers"])]
    above += [f"{kind} {layer}" for kind, layer, *box in design["wires"]
              if layer in layers and layers.index(layer) > highest[kind]]
    report.judge("routing layers", not above, f"{len(above)} shapes above {top_layer} {above[:3]}")

    if level == "top":
        check_reserved(settings, design, library, report, target)
        check_arrangement(design, library, blocks, report, target)

    # Scan and thresholds
    plain, scan = setting(settings, "scan_swap")
    plain_flops = [cell["name"] for cell in cells if cell["master"].startswith(plain)]
    scan_flops = [cell for cell in cells if cell["master"].startswith(scan)]
    report.judge("scan flops", not plain_flops and scan_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops {plain_flops[:3]}")
    pattern = setting(settings, "slvt_pattern")[0]
    slvt = sum(1 for cell in cells if fnmatch.fnmatchcase(cell["master"], pattern))
    share = slvt / max(len(cells), 1)
    report.judge("SLVT share", cells and share <= TARGETS["max_slvt_share"],
                 f"{100 * share:.1f}% of {len(cells)} cells, at most {100 * TARGETS['max_slvt_share']:.0f}%")


def check_reserved(settings, design, library, report, target):
    layer = target["reserved_layer"]
    period = int(setting(settings, "reserved_period")[0])
    phase = int(setting(settings, "reserved_phase")[0])
    report.judge("reserved track setting", setting(settings, "reserved_layer")[0] == layer
                 and period == target["reserved_period"],
                 f"every {period} {setting(settings, 'reserved_layer')[0]} track, "
                 f"target every {target['reserved_period']} {layer} track")
    grids = design["tracks"].get((layer, "X"))
    if not grids:
        raise CannotRun(f"the DEF has no {layer} tracks")
    start, count, step = grids[0]
    reserved = [start + index * step for index in range(phase, count, period)]
    die = design["die"]
    covered = {}
    for blockage_layer, low_x, low_y, high_x, high_y in design["blockages"]:
        if blockage_layer == layer and low_y <= die[1] + 1e-3 and high_y >= die[3] - 1e-3:
            covered[round((low_x + high_x) / 2, 3)] = True
    missing = [x for x in reserved if round(x, 3) not in covered]
    report.judge("reserved tracks kept", not missing,
                 f"{len(reserved)} reserved {layer} tracks over the die, {len(missing)} without an obstruction")

    # Wires and vias on the layer keep clear of every reserved track
    track_half = step / 4
    clashes, shapes = [], 0
    for kind, wire_layer, low_x, low_y, high_x, high_y in design["wires"]:
        if wire_layer == layer:
            shapes += 1
            clashes += [x for x in reserved if low_x - track_half < x < high_x + track_half]
    for via, point in design["via_points"]:
        reach = design["vias"].get(via, library["vias"].get(via, {})).get(layer)
        if reach is not None:
            shapes += 1
            clashes += [x for x in reserved if abs(point[0] - x) < reach + track_half]
    report.judge("reserved tracks free", shapes and not clashes,
                 f"{shapes} {layer} wires and vias, {len(clashes)} on reserved tracks {clashes[:3]}")


def check_arrangement(design, library, blocks, report, target):
    boxes = sorted((footprint(library, block), block) for block in blocks if block["placed"])
    rows = {}
    for box, block in boxes:
        rows.setdefault(round(box[1], 3), []).append((box, block))
    if len(rows) != 2:
        report.judge("partition rows", False, f"{len(rows)} rows of partitions, 2 expected")
        return
    south, north = (sorted(rows[key]) for key in sorted(rows))
    wrong = [block["name"] for box, block in north if block["orient"] != "N"]
    wrong += [block["name"] for box, block in south if block["orient"] != "FS"]
    report.judge("partition rows", len(north) == len(south) == 4 and not wrong,
                 f"{len(north)} north R0, {len(south)} south MX, wrong {wrong[:3]}")
    channels = [round(row[index + 1][0][0] - row[index][0][2], 3) for row in (north, south) for index in range(len(row) - 1)]
    report.judge("channels", channels and max(channels) <= target["max_channel_um"] and min(channels) >= 0,
                 f"{channels} um, at most {target['max_channel_um']}")
    spine = north[0][0][1] - south[0][0][3]
    report.judge("spine", abs(spine - target["spine_um"]) <= 0.2 * target["spine_um"],
                 f"{spine:.2f} um between the rows, about {target['spine_um']}")
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.judge("outline", abs(aspect - target["aspect"]) <= 0.2, f"{aspect:.2f}:1, about {target['aspect']:.0f}:1")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF after the scan swap, for the start utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        library = read_lefs(arguments.lef)
        design = read_def(arguments.placed, library)
        start = read_def(arguments.floorplan, library) if arguments.floorplan else design
        for component in design["components"] + start["components"]:
            if not WITHDRAWN_SHAPE.search(component["master"]):
                master_area(library, component["master"])
        check_level(arguments.level, settings, design, start, library, report)
    except CannotRun as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2
    print(f"check_floorplan {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
