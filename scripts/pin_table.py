#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_integration import EDGES, SUPPLY, TOLERANCE, Unreadable, read_lef, signal_pins, um

ROOT = Path(__file__).resolve().parent.parent


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Runs of one bus with consecutive bits in equal steps along one edge
def rows_of(pins, edge):
    buses = {}
    for name, (pin_edge, layer, position) in pins.items():
        if pin_edge != edge:
            continue
        base, bit = bit_of(name)
        buses.setdefault((base, layer), []).append((bit, position))
    rows = []
    for (base, layer), bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        run = [bits[0]]
        for bit, position in bits[1:] + [(None, None)]:
            step = run[1][1] - run[0][1] if len(run) > 1 else None
            follows = bit is not None and run[-1][0] is not None and bit == run[-1][0] + 1 and \
                (step is None or abs(position - run[-1][1] - step) < TOLERANCE)
            if follows:
                run.append((bit, position))
                continue
            first_bit, first = run[0]
            last_bit, last = run[-1]
            if first_bit is None:
                label = base
            elif len(run) == 1:
                label = f"{base}[{first_bit}]"
            else:
                label = f"{base}[{first_bit}:{last_bit}]"
            step = um(run[1][1] - run[0][1]) if len(run) > 1 else ""
            rows.append((first, [label, layer, um(first), um(last), step]))
            run = [(bit, position)]
    descending = edge in ("West", "East")
    return [row for _, row in sorted(rows, key=lambda entry: (-entry[0] if descending else entry[0], entry[1][0]))]


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def pin_tables(lef):
    pins = signal_pins(lef)
    unplaced = sorted(name for name, (edge, _, _) in pins.items() if edge is None)
    if unplaced:
        raise Unreadable(f"pins not on one edge: {', '.join(unplaced)}")
    sizes = set()
    for name, pin in lef["pins"].items():
        if name in pins:
            x1, y1, x2, y2 = pin["shapes"][0][1]
            edge = pins[name][0]
            sizes.add((round(x2 - x1, 4), round(y2 - y1, 4)) if edge in ("North", "South") else (round(y2 - y1, 4), round(x2 - x1, 4)))
    if len(sizes) != 1:
        raise Unreadable(f"signal pins of {len(sizes)} sizes")
    width, depth = sizes.pop()
    lines = [f"Every signal pin is a rectangle {um(width)} um wide along the edge and {um(depth)} um deep,",
             "flush with the edge.", ""]
    for edge in EDGES:
        axis = "x" if edge in ("North", "South") else "y"
        rows = rows_of(pins, edge)
        count = sum(1 for name in pins if pins[name][0] == edge)
        lines += [f"{edge} edge, {count} pins.", ""]
        lines += table(f"{edge} edge", ["Pins", "Layer", f"First {axis} (um)", f"Last {axis} (um)", "Step (um)"],
                       rows, "34 12 18 18 18")
    return lines


def supply_table(lef):
    rows = []
    for name in SUPPLY:
        shapes = lef["pins"][name]["shapes"]
        for layer in sorted({layer for layer, _ in shapes}, reverse=True):
            vertical = layer == "M9"
            boxes = [box for shape_layer, box in shapes if shape_layer == layer]
            centres = sorted(((box[0] + box[2]) if vertical else (box[1] + box[3])) / 2 for box in boxes)
            widths = {round((box[2] - box[0]) if vertical else (box[3] - box[1]), 4) for box in boxes}
            steps = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(steps) > 1:
                raise Unreadable(f"{name} straps on {layer} are not of one width and pitch")
            rows.append([name, layer, str(len(centres)), um(widths.pop()), um(centres[0]), um(steps.pop()) if steps else ""])
    return table("Supply pins", ["Pin", "Layer", "Straps", "Width (um)", "First centre (um)", "Pitch (um)"],
                 rows, "12 12 12 18 24 22")


def splice(text, name, lines):
    begin = f".. generated {name}: scripts/pin_table.py, make pin-table"
    end = f".. end of generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
    if not pattern.search(text):
        raise Unreadable(f"no '{begin}' ... '{end}' block in the notes")
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + [end]), text)


def main():
    parser = argparse.ArgumentParser(description="Writes the pin and supply tables of the integration notes")
    parser.add_argument("--lef", default=ROOT / "views/fc_tx_crypt.lef")
    parser.add_argument("--doc", default=ROOT / "doc/integration.rst")
    arguments = parser.parse_args()
    try:
        lef = read_lef(arguments.lef)
        text = Path(arguments.doc).read_text()
        text = splice(text, "pin tables", pin_tables(lef))
        text = splice(text, "supply table", supply_table(lef))
    except (Unreadable, OSError, KeyError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        sys.exit(1)
    Path(arguments.doc).write_text(text)
    print(f"pin_table: {arguments.doc} written from {arguments.lef}")


if __name__ == "__main__":
    main()
