# Usage: openroad -no_init -no_splash -exit -python scripts/floorplan_image.py BLOCK.odb OUT.png
import collections
import os
import re
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import COLOURS, OTHER
from picture_draw import Picture, rgb

WIDTH = 1600
TEXT = 2.6
SMALL = 2.2
FANOUT = 16
SPAN_GAP = 1.0

# Port groups: label, name prefixes, colour. A run of up to three ports is labelled with their names.
PIN_GROUPS = [
    ("desc_", ("desc_",), rgb(31, 58, 147)),
    ("pay_", ("pay_",), rgb(142, 68, 173)),
    ("frm_", ("frm_",), rgb(17, 122, 101)),
    ("ahb_", ("ahb_",), rgb(123, 36, 28)),
    ("rxdma_in_", ("rxdma_in_",), rgb(0, 105, 120)),
    ("rxdma_out_", ("rxdma_out_",), rgb(0, 105, 120)),
    ("scan_", ("scan_",), rgb(185, 119, 14)),
    ("clocks", ("core_clk", "hclk"), rgb(200, 0, 0)),
    ("resets, test_mode", ("core_rst_n", "hresetn", "test_mode"), rgb(80, 80, 80)),
]

block_path, picture_path = sys.argv[1], sys.argv[2]
plan = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "plan.tcl")).read()
band_left, band_right = (float(re.search(rf"variable {name}\s+([\d.]+)", plan).group(1)) for name in ("band_left", "band_right"))

database = odb.dbDatabase.create()
odb.read_db(database, block_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


die = microns(block.getDieArea())
core = microns(block.getCoreArea())
die_width, die_height = die[2] - die[0], die[3] - die[1]

# UNITS
# Synthesis flattened the netlist, and only registers keep their unit in the name. Every other
# cell takes the unit most of its neighbours have, spreading out ring by ring from the registers
# over signal nets of up to FANOUT pins; clock nets are left out, so the clock tree keeps no unit.
macros = []
cells = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind == "BLOCK":
        macros.append((inst.getName(), microns(inst.getBBox())))
    elif kind not in ("CORE_SPACER", "CORE_WELLTAP"):
        cells.append(inst)
index_of = {inst.getName(): index for index, inst in enumerate(cells)}
units = []
for inst in cells:
    prefix = inst.getName().replace("\\", "").split(".")[0].split("/")[0]
    units.append(prefix if prefix in COLOURS else None)
named = sum(unit is not None for unit in units)

nets = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or len(net.getITerms()) > FANOUT:
        continue
    members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms() if iterm.getInst().getName() in index_of]
    if len(members) > 1:
        nets.append(members)

while True:
    votes = collections.defaultdict(collections.Counter)
    for members in nets:
        present = collections.Counter(units[member] for member in members if units[member])
        if present:
            for member in members:
                if units[member] is None:
                    votes[member].update(present)
    if not votes:
        break
    for member, count in votes.items():
        units[member] = count.most_common(1)[0][0]

# LAYERS
picture = Picture()
core_layer = picture.layer(rgb(248, 248, 248))
band_layer = picture.layer(rgb(225, 244, 247))
unit_layers = {unit: picture.layer(rgb(*colour)) for unit, colour in COLOURS.items()}
other_layer = picture.layer(rgb(*OTHER))
macro_layer = picture.layer(rgb(222, 222, 222))
frame_layer = picture.layer(rgb(40, 40, 40))
core_frame = picture.layer(rgb(150, 150, 150))
band_frame = picture.layer(rgb(0, 90, 110))
region_frame = picture.layer(rgb(0, 60, 160))
pin_layers = {label: picture.layer(colour) for label, _, colour in PIN_GROUPS}
leader_layer = picture.layer(rgb(90, 90, 90))
text_layer = picture.layer(rgb(0, 0, 0))
group_text = {label: picture.layer(colour) for label, _, colour in PIN_GROUPS}
region_text = picture.layer(rgb(0, 60, 160))

# FLOORPLAN
picture.box(core_layer, *core)
picture.box(band_layer, band_left, core[1], band_right, core[3])
for inst, unit in zip(cells, units):
    picture.box(unit_layers.get(unit, other_layer), *microns(inst.getBBox()))
picture.outline(core_frame, *core, 0.2, dash=1.5)
picture.outline(band_frame, band_left, core[1], band_right, core[3], 0.3, dash=2.0)
picture.outline(frame_layer, *die, 0.4)

# RXDMA BAND
# The band between the stage regions has no rows, which leaves room for the labels
regions = {}
for region in block.getRegions():
    for boundary in region.getBoundaries():
        regions[region.getName()] = microns(boundary)
        picture.outline(region_frame, *regions[region.getName()], 0.5)
band_middle = (band_left + band_right) / 2
for name, (x1, y1, x2, y2) in regions.items():
    below = y1 > die_height / 2
    picture.text(region_text, name, band_middle, y1 - 2.2 if below else y2 + 2.2, SMALL, "centre")
picture.text(text_layer, "rxdma band", band_middle, die_height / 2 + 1.8, TEXT, "centre")
picture.text(text_layer, f"x {band_left:.1f} to {band_right:.1f}", band_middle, die_height / 2 - 1.8, SMALL, "centre")

# MACROS
# A name goes on one line if it fits, else it is broken after a dot, across or up the macro
for name, box in macros:
    picture.box(macro_layer, *box)
    picture.outline(frame_layer, *box, 0.35)
    x1, y1, x2, y2 = box
    parts = name.split(".")
    choices = [[name]]
    choices += sorted(([".".join(parts[:cut]) + ".", ".".join(parts[cut:])] for cut in range(1, len(parts))),
                      key=lambda lines: max(picture.text_width(line, 1) for line in lines))[:1]
    choices.append([part + "." for part in parts[:-1]] + parts[-1:])
    fits = [(size, lines, vertical) for size in (TEXT, SMALL, 1.8) for lines in choices for vertical in (False, True)
            if max(picture.text_width(line, size) for line in lines) <= (y2 - y1 if vertical else x2 - x1) - 1.5
            and 1.25 * size * len(lines) <= (x2 - x1 if vertical else y2 - y1) - 1.0]
    size, lines, vertical = fits[0]
    for number, line in enumerate(lines):
        offset = 1.25 * size * ((len(lines) - 1) / 2 - number)
        if vertical:
            picture.text(text_layer, line, (x1 + x2) / 2 - offset, (y1 + y2) / 2, size, "centre", vertical=True)
        else:
            picture.text(text_layer, line, (x1 + x2) / 2, (y1 + y2) / 2 + offset, size, "centre")


# PINS
# Labels along an edge keep the order of their pins and move apart as little as they can
# (least squares, by pooling adjacent violators)
def spread(anchors, sizes, gap):
    offsets = [0.0]
    for before, after in zip(sizes, sizes[1:]):
        offsets.append(offsets[-1] + (before + after) / 2 + gap)
    pools = []
    for anchor, offset in zip(anchors, offsets):
        pools.append([anchor - offset, 1])
        while len(pools) > 1 and pools[-2][0] / pools[-2][1] > pools[-1][0] / pools[-1][1]:
            total, count = pools.pop()
            pools[-1][0] += total
            pools[-1][1] += count
    levels = [total / count for total, count in pools for _ in range(count)]
    return [level + offset for level, offset in zip(levels, offsets)]


def group_of(name):
    for label, prefixes, _ in PIN_GROUPS:
        if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
            return label
    return None


edges = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        x1, y1, x2, y2 = microns(bpin.getBBox())
        if x1 <= die[0]:
            side, along = "west", (y1 + y2) / 2
        elif x2 >= die[2]:
            side, along = "east", (y1 + y2) / 2
        elif y1 <= die[1]:
            side, along = "south", (x1 + x2) / 2
        else:
            side, along = "north", (x1 + x2) / 2
        edges[side].append((along, bterm.getName(), group_of(bterm.getName())))

tick = 1.8
label_offset = 7.0
outer = [die[0], die[2]]
for side, pins in edges.items():
    pins.sort()
    spans = []
    for along, name, group in pins:
        if spans and spans[-1][0] == group and along - spans[-1][2] <= SPAN_GAP:
            spans[-1][2] = along
            spans[-1][3].append(name)
        else:
            spans.append([group, along, along, [name]])
    horizontal = side in ("north", "south")
    outward = 1 if side in ("north", "east") else -1
    edge = {"north": die[3], "south": die[1], "east": die[2], "west": die[0]}[side]

    texts = [", ".join(names) if len(names) <= 3 else f"{group} ({len(names)})" for group, _, _, names in spans]
    anchors = [(first + last) / 2 for _, first, last, _ in spans]
    sizes = [picture.text_width(text, TEXT) if horizontal else 1.3 * TEXT for text in texts]
    places = spread(anchors, sizes, 3.0 if horizontal else 0.6)
    for (group, first, last, names), text, anchor, size, place in zip(spans, texts, anchors, sizes, places):
        foot = min(max(anchor, place - size / 2 + 0.4), place + size / 2 - 0.4)
        if horizontal:
            leader = [(anchor, edge + outward * (tick + 0.3)), (foot, edge + outward * (label_offset - 1.6))]
            if side == "south":
                leader[1] = (foot, edge - label_offset + 1.4)
            picture.text(group_text[group], text, place, edge + outward * label_offset, TEXT, "centre")
            outer = [min(outer[0], place - size / 2), max(outer[1], place + size / 2)]
        else:
            leader = [(edge + outward * (tick + 0.3), anchor), (edge + outward * (label_offset - 1.2), place)]
            width = picture.text(group_text[group], text, edge + outward * label_offset, place, TEXT,
                                 "left" if outward > 0 else "right")
            end = edge + outward * (label_offset + width)
            outer = [min(outer[0], end), max(outer[1], end)]
        picture.line(leader_layer, leader, 0.18)
        first, last = min(first, anchor - 0.3), max(last, anchor + 0.3)
        if horizontal:
            picture.box(pin_layers[group], first, edge, last, edge + outward * (tick + 0.3))
        else:
            picture.box(pin_layers[group], edge, first, edge + outward * (tick + 0.3), last)

# LEGEND
left, right = outer[0] - 2, outer[1] + 2
entries = [(unit_layers[unit], None, unit) for unit in COLOURS]
entries.append((other_layer, None, "no unit"))
entries.append((macro_layer, frame_layer, "SRAM macro"))
entries.append((band_layer, band_frame, "rxdma band"))
entries.append((None, region_frame, "stage region"))
column = max(picture.text_width(text, SMALL) for _, _, text in entries) + 8
columns = int((right - left) // column)
top = die[1] - label_offset - 5
for index, (fill, frame, text) in enumerate(entries):
    x = left + 2 + (index % columns) * column
    y = top - (index // columns) * 4
    if fill is not None:
        picture.box(fill, x, y - 1.2, x + 2.4, y + 1.2)
    if frame is not None:
        picture.outline(frame, x, y - 1.2, x + 2.4, y + 1.2, 0.35)
    picture.text(text_layer, text, x + 3.4, y, SMALL)
bottom = top - (len(entries) - 1) // columns * 4 - 5

unassigned = sum(unit is None for unit in units)
caption = (f"{os.path.basename(block_path)}: die {die_width:.1f} x {die_height:.1f} um, {len(macros)} macros, "
           f"{len(cells):,} cells: {named:,} named for their unit, {len(cells) - named - unassigned:,} given their neighbours' unit, "
           f"{unassigned:,} with none (clock tree and others)")
picture.text(text_layer, caption, left + 2, bottom, SMALL)
bottom -= 3

height = picture.save(picture_path, kdb.DBox(left, bottom, right, die[3] + label_offset + 4), WIDTH)
print(f"floorplan_image: {picture_path}, {WIDTH} x {height}, {len(macros)} macros, {len(cells)} cells, "
      f"{unassigned} without a unit, {sum(len(pins) for pins in edges.values())} pins")
