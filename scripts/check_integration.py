#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.0005
EDGES = ("North", "South", "West", "East")

# Edges and layers as flow/pin_place.tcl places the ports; the north edge takes the rest
PLACEMENT = (("desc_", "West", "M4"), ("pay_", "West", "M4"), ("frm_", "East", "M4"),
             ("rxdma_in_", "South", "M5"), ("", "North", "M5"))
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


# REPORTING
failures = 0


def item(name, ok, detail, lines=()):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {name:24} {detail}")
    shown = list(lines)
    for line in shown[:12]:
        print(f"     {line}")
    if len(shown) > 12:
        print(f"     and {len(shown) - 12} more")
    if not ok:
        failures += 1


def finish():
    print(f"check_integration: {failures} items failed" if failures else "check_integration: all items passed")
    sys.exit(1 if failures else 0)


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"'{text}' is not a number")


def same(a, b):
    return abs(a - b) < TOLERANCE


def count(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def um(value):
    return f"{value:.3f}"


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ABSTRACT
def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    port = None
    layer = None
    block = None
    for line_number, raw in enumerate(read(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def fail():
            raise Unreadable(f"{path} line {line_number}: unparsed line '{raw.strip()}'")

        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
            continue
        if keyword == "MACRO":
            lef["name"] = words[1]
            block = "macro"
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            lef["size"] = (number(words[1]), number(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            block = "pin"
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "SHAPE" and pin:
            continue
        elif keyword == "PORT" and pin:
            port = True
            layer = None
        elif keyword == "OBS":
            block = "obstruction"
            layer = None
        elif keyword == "LAYER" and (port or block == "obstruction"):
            options = words[2:]
            rule_width = None
            if options[:1] == ["DESIGNRULEWIDTH"] and len(options) == 2:
                rule_width = number(options[1])
            elif options:
                fail()
            layer = {"name": words[1], "rule_width": rule_width}
        elif keyword == "RECT" and layer and len(words) == 5:
            box = tuple(number(word) for word in words[1:])
            if port:
                pin["shapes"].append((layer["name"], box))
            else:
                lef["obstructions"].append((layer["name"], layer["rule_width"], box))
        elif keyword == "END":
            if len(words) == 1:
                if port:
                    port = None
                elif block == "obstruction":
                    block = "macro"
                else:
                    fail()
                layer = None
            elif pin and words[1] == pin["name"]:
                pin = None
                block = "macro"
            elif words[1] in ("UNITS", "LIBRARY") or words[1] == lef.get("name"):
                block = None
            else:
                fail()
        else:
            fail()
    if lef["size"] is None or not lef["pins"]:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return lef


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touches = [name for name, hit in (("North", same(y2, height)), ("South", same(y1, 0)),
                                      ("West", same(x1, 0)), ("East", same(x2, width))) if hit]
    return touches[0] if len(touches) == 1 else None


def signal_pins(lef):
    """Name to (edge, layer, position) for every signal pin with one shape."""
    found = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            found[name] = (None, None, None)
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, lef["size"])
        position = (box[0] + box[2]) / 2 if edge in ("North", "South") else (box[1] + box[3]) / 2
        found[name] = (edge, layer, round(position, 4))
    return found


# TIMING MODEL
def read_liberty(path):
    text = read(path)
    if not re.search(r'\bcell\s*\(\s*"?fc_tx_crypt"?\s*\)', text):
        raise Unreadable(f"{path}: no cell fc_tx_crypt")
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bounds = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", body))
        if len(bounds) != 2:
            raise Unreadable(f"{path}: bus type {name} without bit_from and bit_to")
        types[name] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
    pins = {}
    depth = 0
    stack = []
    for line_number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'\s*(bus|pin|cell)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if group:
            stack.append((depth, group.group(1), group.group(2)))
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if direction and stack and stack[-1][1] in ("pin", "bus"):
            pins[stack[-1][2]] = (stack[-1][1], direction.group(1))
        bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)", line)
        if bus_type and stack and stack[-1][1] == "bus":
            if bus_type.group(1) not in types:
                raise Unreadable(f"{path} line {line_number}: bus type {bus_type.group(1)} not defined")
            pins[stack[-1][2]] = ("bus", types[bus_type.group(1)])
        depth += line.count("{") - line.count("}")
        while stack and depth <= stack[-1][0]:
            stack.pop()
    area = re.search(r"\n\s*area\s*:\s*([0-9.]+)", text)
    if not pins or not area:
        raise Unreadable(f"{path}: no pins or no cell area")
    bits = set()
    for name, (kind, value) in pins.items():
        if kind == "bus" and isinstance(value, tuple):
            low, high = sorted(value)
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
        elif kind == "pin":
            bits.add(name)
    clocks = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', text))
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    return {"bits": bits, "area": number(area.group(1)), "clocks": clocks, "supplies": supplies}


# RTL
def read_ports(path):
    text = read(path)
    header = re.search(r"module\s+fc_tx_crypt\s*(?:#\s*\((.*?)\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no port list of module fc_tx_crypt")
    ports = {}
    for raw in header.group(2).splitlines():
        line = raw.split("//", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not match:
            raise Unreadable(f"{path}: unparsed port line '{raw.strip()}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def read_outline(path):
    match = re.search(r"^export\s+DIE_AREA\s*=\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", read(path), re.M)
    if not match:
        raise Unreadable(f"{path}: no DIE_AREA")
    x1, y1, x2, y2 = (number(value) for value in match.groups())
    return (x2 - x1, y2 - y1)


# INTEGRATION NOTES
def read_tables(path):
    """Title to rows of cells for every titled list-table."""
    tables = {}
    lines = read(path).splitlines()
    index = 0
    while index < len(lines):
        title = re.match(r"\.\. list-table::\s*(\S.*)$", lines[index])
        index += 1
        if not title:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index]
            index += 1
            if re.match(r"   \* -( |$)", line):
                rows.append([line[7:].strip()])
            elif re.match(r"     -( |$)", line) and rows:
                rows[-1].append(line[7:].strip())
            elif re.match(r"       \S", line) and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not re.match(r"   :\w", line):
                raise Unreadable(f"{path}: unparsed line in table {title.group(1)}: '{line.strip()}'")
        tables[title.group(1).strip()] = rows
    return tables


def need_table(tables, title, path):
    if title not in tables or len(tables[title]) < 2:
        raise Unreadable(f"{path}: no table '{title}'")
    return tables[title][1:]


def table_pins(tables, path):
    """Name to (edge, layer, position) from the edge tables."""
    found = {}
    for edge in EDGES:
        for row in need_table(tables, f"{edge} edge", path):
            if len(row) != 5:
                raise Unreadable(f"{path}: row {row} of the {edge} edge table has not five cells")
            pins, layer, first, last, step = row
            match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", pins)
            if not match:
                raise Unreadable(f"{path}: unparsed pins '{pins}' in the {edge} edge table")
            name, start, end = match.groups()
            if not all(re.fullmatch(r"-?\d+\.\d+", cell) for cell in (first, last)) or \
                    not re.fullmatch(r"(-?\d+\.\d+)?", step):
                raise Unreadable(f"{path}: unparsed position in row {row} of the {edge} edge table")
            first, last, step = number(first), number(last), number(step) if step else 0.0
            if start is None:
                names = [name]
            elif end is None:
                names = [f"{name}[{start}]"]
            else:
                low, high = int(start), int(end)
                names = [f"{name}[{bit}]" for bit in (range(low, high + 1) if high >= low else range(low, high - 1, -1))]
            if not same(first + step * (len(names) - 1), last):
                raise Unreadable(f"{path}: row {row} of the {edge} edge table: first, step and last disagree")
            for offset, bit in enumerate(names):
                if bit in found:
                    raise Unreadable(f"{path}: {bit} is listed twice in the pin tables")
                found[bit] = (edge, layer, round(first + step * offset, 4))
    return found


def table_values(tables, title, path):
    return {row[0]: row[1] for row in need_table(tables, title, path) if len(row) >= 2}


def value(values, label, path, title, figures=1):
    if label not in values:
        raise Unreadable(f"{path}: no row '{label}' in table '{title}'")
    numbers = re.findall(r"-?\d+(?:\.\d+)?", values[label].replace(",", ""))
    if len(numbers) < figures:
        raise Unreadable(f"{path}: row '{label}' of table '{title}' has no figure")
    return [number(text) for text in numbers[:figures]]


# CHECKS
def check_outline(lef, outline, values, path):
    width, height = value(values, "Outline (um)", path, "Block", 2)
    ok = all(same(a, b) for a, b in zip(lef["size"], outline)) and same(width, outline[0]) and same(height, outline[1])
    item("outline", ok, f"abstract {um(lef['size'][0])} x {um(lef['size'][1])}, locked {um(outline[0])} x {um(outline[1])}, "
         f"notes {um(width)} x {um(height)} um")


def check_ports(ports, lef, libraries):
    pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins)
                    if (pins[name]["direction"] or "").lower() != ports[name])
    lines = [f"{name} not in the abstract" for name in missing] + [f"{name} not in the RTL" for name in extra] + \
            [f"{name} is {pins[name]['direction']} in the abstract, {ports[name]} in the RTL" for name in turned]
    item("ports_abstract", not lines, f"{len(ports)} RTL port bits, {len(pins)} signal pins", lines)
    for corner, library in libraries.items():
        missing = sorted(set(ports) - library["bits"])
        extra = sorted(library["bits"] - set(ports))
        lines = [f"{name} not in the {corner} model" for name in missing] + [f"{name} not in the RTL" for name in extra]
        item(f"ports_model_{corner}", not lines, f"{len(library['bits'])} model pins", lines)


def check_models(libraries, outline):
    area = outline[0] * outline[1]
    for corner, library in libraries.items():
        lines = []
        if abs(library["area"] - area) > 0.001 * area:
            lines.append(f"cell area {library['area']:.3f} um2, the outline is {area:.3f} um2")
        if library["clocks"] != {"core_clk", "hclk"}:
            lines.append(f"clock pins {', '.join(sorted(library['clocks'])) or 'none'}, expected core_clk and hclk")
        if library["supplies"] != set(SUPPLY):
            lines.append(f"supply pins {', '.join(sorted(library['supplies'])) or 'none'}, expected VDD and VSS")
        item(f"model_{corner}", not lines, "cell area, clock and supply pins", lines)


def check_pin_table(lef, documented):
    pins = signal_pins(lef)
    lines = []
    for name in sorted(set(pins) | set(documented)):
        if name not in documented:
            lines.append(f"{name} is not in the pin table")
            continue
        if name not in pins:
            lines.append(f"{name} is in the pin table, not in the abstract")
            continue
        edge, layer, position = pins[name]
        want_edge, want_layer, want_position = documented[name]
        axis = "x" if want_edge in ("North", "South") else "y"
        if edge is None:
            lines.append(f"{name} is not one shape on one edge")
        elif edge != want_edge:
            lines.append(f"{name} on the {edge} edge, the table gives {want_edge}")
        elif layer != want_layer:
            lines.append(f"{name} on {layer}, the table gives {want_layer}")
        elif not same(position, want_position):
            lines.append(f"{name} at {axis} = {um(position)}, the table gives {um(want_position)}")
    item("pin_table", not lines, f"{len(pins)} signal pins against {len(documented)} table entries"
         if not lines else f"{count(len(lines), 'pin')} off the table", lines)


def read_band(path):
    values = dict(re.findall(r"^\s*variable\s+(band_left|band_right)\s+([0-9.]+)", read(path), re.M))
    if len(values) != 2:
        raise Unreadable(f"{path}: no band_left and band_right")
    return number(values["band_left"]), number(values["band_right"])


def check_pin_plan(lef, band):
    lines = []
    for name, (edge, layer, position) in signal_pins(lef).items():
        _, want_edge, want_layer = next(entry for entry in PLACEMENT if name.startswith(entry[0]))
        if (edge, layer) != (want_edge, want_layer):
            lines.append(f"{name} on the {edge} edge on {layer}, placed on the {want_edge} edge on {want_layer}")
        elif name.startswith("rxdma_") and not band[0] <= position <= band[1]:
            lines.append(f"{name} at x = {um(position)}, outside the bus band {um(band[0])} to {um(band[1])}")
    item("pin_plan", not lines, "edges, layers and the bus band as the pin placement gives them", sorted(lines))


def check_pass_through(lef):
    pins = signal_pins(lef)
    inputs = sorted(name for name in pins if name.startswith("rxdma_in_"))
    lines = []
    for name in inputs:
        partner = name.replace("rxdma_in_", "rxdma_out_", 1)
        edge, _, x = pins[name]
        if partner not in pins:
            lines.append(f"{partner} missing")
            continue
        out_edge, _, out_x = pins[partner]
        if edge != "South" or out_edge != "North":
            lines.append(f"{name} on the {edge} edge, {partner} on the {out_edge} edge")
        elif not same(x, out_x):
            lines.append(f"{partner} at x = {um(out_x)}, {name} at x = {um(x)}")
    ok = inputs and not lines
    item("pass_through", ok, f"{len(inputs)} rxdma pins straight from south to north" if ok
         else f"{len(lines)} of {len(inputs)} rxdma pins not straight through", lines)


def check_upper_layers(lef):
    lines = [f"{name} on {layer}" for name, pin in sorted(lef["pins"].items()) if pin["use"] not in ("POWER", "GROUND")
             for layer, _ in pin["shapes"] if layer in ("M8", "M9")]
    item("signal_layers", not lines, "no signal pin on M8 or M9" if not lines else f"{len(lines)} signal shapes on M8 or M9", lines)


def check_supply(lef, rows, path):
    lines = []
    for name, use in SUPPLY.items():
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            lines.append(f"{name} is not a {use.lower()} pin")
            continue
        documented = [row for row in rows if row[0] == name]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if sorted(row[1] for row in documented) != layers:
            lines.append(f"{name} on {', '.join(layers)}, the table gives {', '.join(sorted(row[1] for row in documented))}")
            continue
        for row in documented:
            if len(row) != 6:
                raise Unreadable(f"{path}: supply row {row} has not six cells")
            layer, straps, width, first, step = row[1], int(number(row[2])), number(row[3]), number(row[4]), number(row[5])
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            vertical = layer == "M9"
            centres = sorted(round(((box[0] + box[2]) if vertical else (box[1] + box[3])) / 2, 4) for box in boxes)
            widths = {round((box[2] - box[0]) if vertical else (box[3] - box[1]), 4) for box in boxes}
            expected = [round(first + step * index, 4) for index in range(straps)]
            if len(centres) != straps or widths != {round(width, 4)} or \
                    any(not same(a, b) for a, b in zip(centres, expected)):
                lines.append(f"{name} {layer}: {len(centres)} straps {', '.join(um(w) for w in sorted(widths))} wide "
                             f"from {um(centres[0]) if centres else '-'}, the table gives {straps} straps {um(width)} wide "
                             f"from {um(first)} every {um(step)}")
    item("supply_pins", not lines, "VDD and VSS straps as in the table", lines)


def check_m7(lef, values, path):
    title = "Reserved M7 tracks"
    offset, = value(values, "M7 track offset (um)", path, title)
    pitch, = value(values, "M7 track pitch (um)", path, title)
    tracks, = value(values, "M7 tracks", path, title)
    period, first = value(values, "Reserved", path, title, 2)
    stated, = value(values, "Reserved tracks", path, title)
    wire, = value(values, "Wire width (um)", path, title)
    slot, = value(values, "Open slot (um)", path, title)
    reserved = [offset + pitch * index for index in range(int(tracks)) if index % int(period) == int(first)]
    width, height = lef["size"]
    lines = []
    if len(reserved) != int(stated):
        lines.append(f"the track grid gives {len(reserved)} reserved tracks, the table {int(stated)}")

    obstructions = [(rule_width, box) for layer, rule_width, box in lef["obstructions"] if layer == "M7"]
    wide = [box for rule_width, box in obstructions
            if box[2] - box[0] > wire + TOLERANCE and (rule_width is None or rule_width > wire + TOLERANCE)]
    if wide:
        lines.append(f"{count(len(wide), 'M7 obstruction')} wider than a wire and without a design rule width of {um(wire)}: "
                     "the wide-metal spacing closes the slots")
    pin_boxes = [(name, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == "M7"]
    blocked = []
    for x in reserved:
        low, high = x - slot / 2, x + slot / 2
        hits = [box for _, box in obstructions if box[0] < high - TOLERANCE and box[2] > low + TOLERANCE] + \
               [box for _, box in pin_boxes if box[0] < high - TOLERANCE and box[2] > low + TOLERANCE]
        if hits:
            blocked.append(f"track at x = {um(x)} under {count(len(hits), 'shape')}, first {' '.join(um(v) for v in hits[0])}")

    # The rest of M7 belongs to the block
    spans = sorted((box[0], box[2]) for _, box in obstructions if same(box[1], 0) and same(box[3], height))
    gaps = []
    reach = 0.0
    for x1, x2 in spans + [(width, width)]:
        if x1 > reach + TOLERANCE:
            gaps.append((reach, x1))
        reach = max(reach, x2)
    slots = [(x - slot / 2, x + slot / 2) for x in reserved]
    open_spans = [gap for gap in gaps if not any(low <= gap[0] + TOLERANCE and gap[1] <= high + TOLERANCE for low, high in slots)]
    if open_spans:
        lines.append(f"M7 open outside the reserved slots over {count(len(open_spans), 'span')}, first x = "
                     f"{um(open_spans[0][0])} to {um(open_spans[0][1])}")
    ok = not lines and not blocked
    detail = f"{len(reserved)} reserved M7 tracks open, M7 obstructed elsewhere" if ok else \
        f"{len(blocked)} of {len(reserved)} reserved M7 tracks obstructed"
    item("m7_tracks", ok, detail, lines + blocked)


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the integration notes")
    parser.add_argument("--lef", default=ROOT / "views/fc_tx_crypt.lef")
    parser.add_argument("--liberty", nargs="+", default=[ROOT / "views/fc_tx_crypt_ss.lib", ROOT / "views/fc_tx_crypt_ff.lib"])
    parser.add_argument("--doc", default=ROOT / "doc/integration.rst")
    parser.add_argument("--rtl", default=ROOT / "rtl/fc_tx_crypt.sv")
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--plan", default=ROOT / "flow/plan.tcl")
    arguments = parser.parse_args()

    # INPUTS
    try:
        lef = read_lef(arguments.lef)
        libraries = {}
        for path in arguments.liberty:
            corner = re.search(r"_([a-z]+)\.lib$", str(path))
            libraries[corner.group(1) if corner else str(path)] = read_liberty(path)
        ports = read_ports(arguments.rtl)
        outline = read_outline(arguments.config)
        band = read_band(arguments.plan)
        tables = read_tables(arguments.doc)
        documented = table_pins(tables, arguments.doc)
        block = table_values(tables, "Block", arguments.doc)
        supply = need_table(tables, "Supply pins", arguments.doc)
        tracks = table_values(tables, "Reserved M7 tracks", arguments.doc)
        item("inputs", True, f"{arguments.lef}, {len(libraries)} timing models, {arguments.doc}")

        check_outline(lef, outline, block, arguments.doc)
        check_ports(ports, lef, libraries)
        check_models(libraries, outline)
        check_pin_plan(lef, band)
        check_pin_table(lef, documented)
        check_pass_through(lef)
        check_upper_layers(lef)
        check_supply(lef, supply, arguments.doc)
        check_m7(lef, tracks, arguments.doc)
    except Unreadable as error:
        item("inputs", False, str(error))
    finish()


if __name__ == "__main__":
    main()
