#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_order.py    Pin order of the block edges from DEF and LEF
# -----------------------------------------------------------------------------
"""Exit 0 when the routed DEF, the abstract LEF, the netlist ports and the pin
order of every level agree, 1 when they disagree, and 2 when an input cannot
be read. Without --check the pin order and its tables are written, and only
when every level agrees."""

import argparse
import os
import csv
import hashlib
import io
import re
import sys
import textwrap
from pathlib import Path

# =============================================================================
# Expected edges
# =============================================================================

LEVELS = {
    "lsdm_top": {
        "title": "Block",
        "supply": {"VDD": "POWER", "VSS": "GROUND"},
        "supply_layer": "M9",
        "edges": {
            "west": ("input stream from the FEC encoder", ["fec_data", "fec_valid", "fec_ready"]),
            "east": ("amplitude stream to the mapper", ["map_data", "map_valid", "map_ready"]),
            "south": ("register port, clocks, resets and scan",
                      ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
                       "dsp_clk", "reg_clk", "dsp_rst_n", "reg_rst_n",
                       "scan_en", "scan_in", "scan_out"]),
        },
    },
    "lsdm_part": {
        "title": "Partition",
        "supply": {"VDD": "POWER", "VSS": "GROUND"},
        "supply_layer": "M6",
        "edges": {
            "south": ("block, amplitude and table ports, clock, reset and scan",
                      ["blk_valid", "blk_data", "blk_first", "blk_last", "blk_lookup", "blk_lookup_mode",
                       "blk_mode", "blk_prefix", "blk_context", "blk_slot_credit", "blk_word_credit",
                       "amp_valid", "amp_data", "amp_credit",
                       "cfg_req", "cfg_write", "cfg_table", "cfg_addr", "cfg_wdata", "cfg_parity",
                       "cfg_rdata", "cfg_busy", "cfg_done",
                       "dsp_clk", "dsp_rst_n", "scan_en", "scan_in", "scan_out"]),
        },
    },
}

EDGES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
COLUMNS = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um"]


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def plural(count, one, many):
    return f"{count} {one if count == 1 else many}"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# =============================================================================
# DEF
# =============================================================================

DEF_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise CannotRun(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS section")
    llx, lly, urx, ury = (int(value) for value in die.groups())

    pins = {}
    entries = [entry for entry in re.split(r"^\s*-\s+", section[2], flags=re.M) if entry.strip()]
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\b(POLYGON|VIA)\b", entry):
            raise CannotRun(f"{path}: pin {name} has a polygon or via, which is not read")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        shapes = []
        unplaced = False
        ports = re.split(r"\+\s*PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = DEF_PLACE.search(port)
            port_shapes = DEF_SHAPE.findall(port)
            if not port_shapes:
                continue
            if not place:
                unplaced = True
                continue
            if place[4] != "N":
                raise CannotRun(f"{path}: pin {name} is placed {place[4]}, and only N is read")
            x, y = int(place[2]) - llx, int(place[3]) - lly
            for layer, x1, y1, x2, y2 in port_shapes:
                shapes.append((layer, x + min(int(x1), int(x2)), y + min(int(y1), int(y2)),
                               x + max(int(x1), int(x2)), y + max(int(y1), int(y2))))
        pins[name] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else "SIGNAL",
            "shapes": sorted(shapes),
            "unplaced": unplaced,
        }
    if len(pins) != int(section[1]):
        raise CannotRun(f"{path} declares {section[1]} pins and holds {len(pins)}")
    return {"design": design[1], "units": int(units[1]), "size": (urx - llx, ury - lly), "pins": pins}


# =============================================================================
# LEF
# =============================================================================

def to_dbu(value, units, where):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise ValueError(f"{where}: {value} is off the DEF's grid of 1/{units} um")
    return round(scaled)


def read_lef(path, macro_name, units):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} holds no macro {macro_name}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: macro {macro_name} has no SIZE")

    pins = {}
    grid_misses = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end_name = match.groups()
        if end_name != name:
            raise CannotRun(f"{path}: PIN {name} ends as {end_name}")
        if re.search(r"^\s*(POLYGON|VIA)\b", pin_body, re.M):
            raise CannotRun(f"{path}: pin {name} has a polygon or via, which is not read")
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for statement in re.finditer(r"^\s*(LAYER|RECT)\s+([^;]*);", pin_body, re.M):
            words = statement[2].split()
            if statement[1] == "LAYER":
                layer = words[0]
                continue
            if words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                raise CannotRun(f"{path}: pin {name} has a RECT that is not read: {statement[0].strip()}")
            try:
                x1, y1, x2, y2 = (to_dbu(word, units, f"pin {name}") for word in words)
            except ValueError as error:
                grid_misses.append(str(error))
                continue
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        pins[name] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    try:
        width = to_dbu(size[1], units, "SIZE")
        height = to_dbu(size[2], units, "SIZE")
    except ValueError as error:
        grid_misses.append(str(error))
        width = height = None
    return {"size": (width, height), "pins": pins, "grid_misses": grid_misses}


# =============================================================================
# Netlist ports
# =============================================================================

def read_ports(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open_text(path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            kind, msb, lsb, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if msb is None:
                    ports[name] = kind
                    continue
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
    if not inside or not ports:
        raise CannotRun(f"{path} declares no port of a module {module}")
    return {name: kind.upper() for name, kind in ports.items()}


def open_text(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


# =============================================================================
# Checks and order
# =============================================================================

def pin_edge(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    touches = [edge for edge, on in (("west", x1 == 0), ("east", x2 == width),
                                     ("south", y1 == 0), ("north", y2 == height)) if on]
    inside = 0 <= x1 and 0 <= y1 and x2 <= width and y2 <= height
    return touches[0] if inside and len(touches) == 1 else None


def describe(shapes, units):
    text = [f"{layer} ({x1 / units:g}, {y1 / units:g}) to ({x2 / units:g}, {y2 / units:g}) um"
            for layer, x1, y1, x2, y2 in shapes[:2]]
    return ", ".join(text) + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def decimals(denominator):
    for digits in range(10):
        if 10 ** digits % denominator == 0:
            return digits
    raise CannotRun(f"a DEF unit of 1/{denominator} um has no short decimal form")


def check_level(name, def_path, lef_path, netlist_path):
    """Return the rows of the pin order, the supply pins and the misses."""
    level = LEVELS[name]
    misses = []
    layout = read_def(def_path)
    if layout["design"] != name:
        raise CannotRun(f"{def_path} holds design {layout['design']}, not {name}")
    units = layout["units"]
    abstract = read_lef(lef_path, name, units)
    ports = read_ports(netlist_path, name)
    misses += abstract["grid_misses"]

    if abstract["size"] != layout["size"]:
        misses.append(f"LEF size {abstract['size']} differs from the DEF die {layout['size']}, in DEF units")

    # DEF against LEF
    for pin in sorted(set(layout["pins"]) | set(abstract["pins"])):
        in_def, in_lef = layout["pins"].get(pin), abstract["pins"].get(pin)
        if in_lef is None:
            misses.append(f"{pin}: in the DEF, missing from the LEF")
            continue
        if in_def is None:
            misses.append(f"{pin}: in the LEF, missing from the DEF")
            continue
        if in_def["direction"] != in_lef["direction"]:
            misses.append(f"{pin}: direction {in_def['direction']} in the DEF, {in_lef['direction']} in the LEF")
        if in_def["use"] != in_lef["use"]:
            misses.append(f"{pin}: use {in_def['use']} in the DEF, {in_lef['use']} in the LEF")
        if in_def["shapes"] != in_lef["shapes"]:
            def_layers = sorted({shape[0] for shape in in_def["shapes"]})
            lef_layers = sorted({shape[0] for shape in in_lef["shapes"]})
            if def_layers != lef_layers:
                misses.append(f"{pin}: on {', '.join(def_layers) or 'no layer'} in the DEF, "
                              f"{', '.join(lef_layers) or 'no layer'} in the LEF")
            else:
                misses.append(f"{pin}: {describe(in_def['shapes'], units)} in the DEF, "
                              f"{describe(in_lef['shapes'], units)} in the LEF")

    # Supply pins
    supply = {}
    for pin, use in level["supply"].items():
        found = layout["pins"].get(pin)
        if found is None:
            misses.append(f"{pin}: supply pin missing from the DEF")
            continue
        if found["use"] != use:
            misses.append(f"{pin}: use {found['use']}, expected {use}")
        layers = sorted({shape[0] for shape in found["shapes"]})
        if layers != [level["supply_layer"]]:
            misses.append(f"{pin}: supply on {', '.join(layers) or 'no layer'}, expected {level['supply_layer']}")
        supply[pin] = found
    for pin, found in layout["pins"].items():
        if found["use"] in ("POWER", "GROUND") and pin not in level["supply"]:
            misses.append(f"{pin}: supply pin that the level does not have")

    # Netlist ports against the DEF
    signals = {pin: found for pin, found in layout["pins"].items() if pin not in level["supply"]}
    for pin in sorted(set(signals) | set(ports)):
        if pin not in signals:
            misses.append(f"{pin}: port of the netlist, missing from the DEF")
        elif pin not in ports:
            misses.append(f"{pin}: pin of the DEF, not a port of the netlist")
        elif signals[pin]["direction"] != ports[pin]:
            misses.append(f"{pin}: direction {signals[pin]['direction']} in the DEF, {ports[pin]} in the netlist")

    # Edges and groups
    expected_edge = {port: edge for edge, (_, group) in level["edges"].items() for port in group}
    netlist_bases = {base_name(pin) for pin in ports}
    for port in sorted(set(expected_edge) - netlist_bases):
        misses.append(f"{port}: port of the {expected_edge[port]} group, missing from the netlist")

    placed = {edge: [] for edge in EDGES}
    for pin, found in sorted(signals.items()):
        if found["unplaced"]:
            misses.append(f"{pin}: a shape without a placement in the DEF")
            continue
        if len(found["shapes"]) != 1:
            misses.append(f"{pin}: {len(found['shapes'])} placed shapes, the order needs exactly one")
            continue
        shape = found["shapes"][0]
        edge = pin_edge(shape, layout["size"])
        want = expected_edge.get(base_name(pin))
        if edge is None:
            misses.append(f"{pin}: {describe([shape], units)} does not lie on exactly one edge")
            continue
        if want is None:
            misses.append(f"{pin}: on the {edge} edge, in no port group of {name}")
        elif edge != want:
            misses.append(f"{pin}: on the {edge} edge, its group belongs on the {want} edge")
        placed[edge].append((pin, found["direction"], shape))

    # Order along each edge, from its south or west end
    position_digits = decimals(2 * units)
    size_digits = decimals(units)
    rows = []
    for edge in EDGES:
        vertical = edge in ("west", "east")
        along = (lambda item: item[2][2] + item[2][4]) if vertical else (lambda item: item[2][1] + item[2][3])
        ordered = sorted(placed[edge], key=along)
        for previous, item in zip(ordered, ordered[1:]):
            if along(previous) == along(item):
                misses.append(f"{item[0]}: same position along the {edge} edge as {previous[0]}")
        for order, (pin, direction, (layer, x1, y1, x2, y2)) in enumerate(ordered, 1):
            width, depth = (y2 - y1, x2 - x1) if vertical else (x2 - x1, y2 - y1)
            rows.append({
                "edge": edge,
                "order": str(order),
                "pin": pin,
                "direction": DIRECTIONS.get(direction, str(direction)),
                "layer": layer,
                "x_um": f"{(x1 + x2) / (2 * units):.{position_digits}f}",
                "y_um": f"{(y1 + y2) / (2 * units):.{position_digits}f}",
                "width_um": f"{width / units:.{size_digits}f}",
                "depth_um": f"{depth / units:.{size_digits}f}",
            })
    return {"rows": rows, "supply": supply, "units": units, "misses": misses,
            "def_name": f"{Path(def_path).parent.name}/{Path(def_path).name}",
            "def_sha": hashlib.sha256(Path(def_path).read_bytes()).hexdigest()[:12]}


def compare_order(rows, order_path):
    """Misses of a written pin order against the rows found in the layout."""
    text = read_text(order_path)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise CannotRun(f"{order_path} has columns {reader.fieldnames}, expected {COLUMNS}")
    written = {}
    for row in reader:
        if None in row or None in row.values():
            raise CannotRun(f"{order_path}: row of pin {row.get('pin')} does not have {len(COLUMNS)} fields")
        written[row["pin"]] = row
    found = {row["pin"]: row for row in rows}
    misses = []
    for pin in sorted(set(found) | set(written)):
        if pin not in written:
            misses.append(f"{pin}: in the layout, missing from the pin order")
        elif pin not in found:
            misses.append(f"{pin}: in the pin order, not an edge pin of the layout")
        else:
            for column in COLUMNS[:2] + COLUMNS[3:]:
                if written[pin][column] != found[pin][column]:
                    misses.append(f"{pin}: {column} {written[pin][column]} in the pin order, "
                                  f"{found[pin][column]} in the layout")
    return misses


# =============================================================================
# Outputs
# =============================================================================

def generated_note(name, result):
    return (f"Generated by scripts/pin_order.py (make pin-order) from {result['def_name']} "
            f"sha256 {result['def_sha']}; do not edit.")


def write_csv(path, name, result):
    buffer = io.StringIO()
    buffer.write(f"# {generated_note(name, result)}\n")
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(result["rows"])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(buffer.getvalue())


def table(headers, rows, right):
    """Simple reStructuredText table, numbers aligned right."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                for column, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def supply_rows(result, level):
    rows = []
    for pin, found in result["supply"].items():
        shapes = found["shapes"]
        horizontal = all(x2 - x1 > y2 - y1 for _, x1, y1, x2, y2 in shapes)
        widths = sorted({(y2 - y1) if horizontal else (x2 - x1) for _, x1, y1, x2, y2 in shapes})
        centres = sorted((y1 + y2) if horizontal else (x1 + x2) for _, x1, y1, x2, y2 in shapes)
        steps = {second - first for first, second in zip(centres, centres[1:])}
        units = result["units"]
        rows.append([
            f"``{pin}``",
            found["use"].lower(),
            level["supply_layer"],
            "horizontal" if horizontal else "vertical",
            str(len(shapes)),
            ", ".join(f"{width / units:.3f}" for width in widths),
            f"{steps.pop() / (2 * units):.3f}" if len(steps) == 1 else "varies",
            f"{centres[0] / (2 * units):.3f}",
        ])
    return rows


def level_section(name, result, number, underline):
    level = LEVELS[name]
    rows = result["rows"]
    edges = [edge for edge in EDGES if any(row["edge"] == edge for row in rows)]
    text = []

    count = len(rows)
    edge_words = ", ".join(edges[:-1]) + (" and " if len(edges) > 1 else "") + edges[-1]
    text.append(paragraph(f"The {count} signal pins of ``{name}`` lie on its {edge_words} "
                          f"{'edges' if len(edges) > 1 else 'edge'}. They are summarized below with the "
                          f"positions of the first and the last pin along each edge."))
    text.append("")
    summary = []
    for edge in edges:
        on_edge = [row for row in rows if row["edge"] == edge]
        key = "y_um" if edge in ("west", "east") else "x_um"
        layers = sorted({row["layer"] for row in on_edge}, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        summary.append([edge, level["edges"][edge][0] if edge in level["edges"] else "none",
                        str(len(on_edge)), ", ".join(layers), on_edge[0][key], on_edge[-1][key]])
    text.append(table(["Edge", "Ports", "Pins", "Layers", "First (um)", "Last (um)"], summary, {2, 4, 5}))
    text.append("")

    for index, edge in enumerate(edges, 1):
        on_edge = [row for row in rows if row["edge"] == edge]
        heading = f"{number}.{index} {edge.capitalize()} edge"
        text += [heading, underline * len(heading), ""]
        end = "south" if edge in ("west", "east") else "west"
        text.append(paragraph(f"The {len(on_edge)} pins of the {edge} edge of ``{name}`` are listed "
                              f"below from its {end} end."))
        text.append("")
        text.append(table(
            ["Order", "Pin", "Dir", "Layer", "x (um)", "y (um)", "Width (um)", "Depth (um)"],
            [[row["order"], f"``{row['pin']}``", row["direction"], row["layer"], row["x_um"],
              row["y_um"], row["width_um"], row["depth_um"]] for row in on_edge],
            {0, 4, 5, 6, 7}))
        text.append("")

    heading = f"{number}.{len(edges) + 1} Supply pins"
    text += [heading, underline * len(heading), ""]
    text.append(paragraph(f"The supply pins of ``{name}`` are straps on {level['supply_layer']} and "
                          f"take no place in the edge order. They are listed below with the strap "
                          f"width, the pitch between straps of one pin and the centre of the first "
                          f"strap from the south-west corner."))
    text.append("")
    text.append(table(["Pin", "Use", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)", "First (um)"],
                      supply_rows(result, level), {4, 5, 6, 7}))
    text.append("")
    return text


def write_rst(path, results, section, run):
    notes = ", ".join(f"{result['def_name']} sha256 {result['def_sha']}" for result in results.values())
    text = [
        ".. " + "-" * 75,
        f".. {os.path.basename(str(path))}    Pin order of the block edges",
        ".. " + "-" * 75,
        "",
        f".. Generated by scripts/pin_order.py (make pin-order) from {notes}; do not edit.",
        "",
        paragraph(
            "Each level is placed as a block with its signal pins on its edges and its supply "
            "pins as straps over the outline. Every signal pin is listed below in order along "
            "its edge, numbered from the south end of a vertical edge and from the west end of "
            "a horizontal one. A position is the centre of the pin shape in um from the "
            "south-west corner of the level. The width is measured along the edge and the "
            "depth into the level. The values were read from the routed DEF of each level"
            f"{f' (run ``{run}``)' if run else ''}, and every pin agrees with the abstract LEF "
            "of its level and with the ports of its routed netlist."),
        "",
    ]
    # A document of its own numbers from 1, and one that is included numbers
    # under the section that includes it, one heading level down.
    level_underline, edge_underline = ("-", "~") if section else ("=", "-")
    for index, (name, result) in enumerate(results.items(), 1):
        number = f"{section}.{index}" if section else str(index)
        heading = f"{number} {LEVELS[name]['title']} pins, {name}"
        text += [heading, level_underline * len(heading), ""]
        text += level_section(name, result, number, edge_underline)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text).rstrip() + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "LEF", "NETLIST", "ORDER"),
                        help="a level, its routed DEF, abstract LEF, routed netlist and pin order CSV")
    parser.add_argument("--check", action="store_true",
                        help="judge each ORDER file as written instead of writing it")
    parser.add_argument("--rst", help="reStructuredText tables of every level, written with the CSV files")
    parser.add_argument("--section", default="", help="number of the section that includes the tables")
    parser.add_argument("--run", default="", help="run whose build the tables describe")
    args = parser.parse_args()

    results = {}
    misses = 0
    try:
        for name, def_path, lef_path, netlist_path, order_path in args.level:
            if name not in LEVELS:
                raise CannotRun(f"no expected edges for level {name}")
            result = check_level(name, def_path, lef_path, netlist_path)
            if args.check:
                result["misses"] += compare_order(result["rows"], order_path)
            for miss in result["misses"]:
                print(f"FAIL {name}: {miss}")
            counts = ", ".join(f"{sum(row['edge'] == edge for row in result['rows'])} {edge}"
                               for edge in EDGES if any(row["edge"] == edge for row in result["rows"]))
            print(f"pin-order: {name}: {len(result['rows'])} signal pins ({counts or 'none'}), "
                  f"{len(result['supply'])} supply pins, {plural(len(result['misses']), 'miss', 'misses')}")
            misses += len(result["misses"])
            results[name] = result
    except CannotRun as error:
        print(f"FAIL pin-order: {error}")
        sys.exit(2)
    except Exception as error:
        # A crash exits 2, so a bad case never counts as refused by one
        print(f"FAIL pin-order: {type(error).__name__}: {error}")
        sys.exit(2)

    if misses:
        print(f"pin-order: {plural(misses, 'miss', 'misses')}{'' if args.check else ', nothing written'}")
        sys.exit(1)
    if args.check:
        print("pin-order: every pin order agrees with its DEF, LEF and netlist")
        return
    for name, _, _, _, order_path in args.level:
        write_csv(order_path, name, results[name])
        print(f"pin-order: wrote {order_path}")
    if args.rst:
        write_rst(args.rst, results, args.section, args.run)
        print(f"pin-order: wrote {args.rst}")


if __name__ == "__main__":
    main()
