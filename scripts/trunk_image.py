# Usage: openroad -no_init -no_splash -exit -python scripts/trunk_image.py BLOCK.odb SEGMENTS.txt OUT.png
import collections
import os
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_draw import Picture, rgb

WIDTH = 1600
TEXT = 2.2
WIRE = 0.35
MARK = 1.2
LAYERS = {
    "M1": rgb(240, 200, 0),
    "M2": rgb(255, 150, 0),
    "M3": rgb(240, 90, 0),
    "M4": rgb(215, 25, 30),
    "M5": rgb(140, 20, 40),
    "M6": rgb(40, 100, 220),
    "M7": rgb(0, 165, 165),
}
KINDS = {"dip": ("dip, off M6 or M7 and back", rgb(0, 0, 0)),
         "run": ("run past 2.0 um of pin access", rgb(220, 0, 210))}

block_path, segments_path, picture_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, block_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


die = microns(block.getDieArea())

# SEGMENTS
# Written by check_rules.tcl with FC_SEGMENTS set: net, layer, x1 y1 x2 y2, verdict, excess
segments = []
for line in open(segments_path):
    net, layer, x1, y1, x2, y2, verdict, excess = line.split()
    segments.append((net, layer, float(x1), float(y1), float(x2), float(y2), verdict, float(excess)))
nets = {segment[0] for segment in segments}
offending = {segment[0] for segment in segments if segment[6] != "ok"}
length = collections.Counter()
count = collections.Counter()
excess = collections.Counter()
for net, layer, x1, y1, x2, y2, verdict, over in segments:
    length[layer] += abs(x2 - x1) + abs(y2 - y1)
    count[verdict] += 1
    excess[verdict] += over

# LAYERS
picture = Picture()
strap_layer = picture.layer(rgb(228, 232, 240))
macro_layer = picture.layer(rgb(175, 175, 175))
die_layer = picture.layer(rgb(60, 60, 60))
wire_layers = {layer: picture.layer(colour) for layer, colour in reversed(LAYERS.items())}
mark_layers = {kind: picture.layer(colour) for kind, (_, colour) in KINDS.items()}
text_layer = picture.layer(rgb(0, 0, 0))

# SUPPLY AND MACROS
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M6":
                picture.box(strap_layer, *microns(box))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        picture.outline(macro_layer, *microns(inst.getBBox()), 0.25)
picture.outline(die_layer, *die, 0.3)

# TRUNK
for net, layer, x1, y1, x2, y2, verdict, over in segments:
    picture.box(wire_layers[layer], x1 - WIRE / 2, y1 - WIRE / 2, x2 + WIRE / 2, y2 + WIRE / 2)
    if verdict != "ok":
        picture.outline(mark_layers[verdict], min(x1, x2) - MARK, min(y1, y2) - MARK, max(x1, x2) + MARK, max(y1, y2) + MARK, 0.35)

# LEGEND
entries = [(wire_layers[layer], None, f"{layer} {length[layer]:.0f} um") for layer in LAYERS]
entries.append((strap_layer, None, "M6 VDD and VSS straps"))
entries.append((None, macro_layer, "SRAM macro"))
entries += [(None, mark_layers[kind], f"{text}: {count[kind]} segments, {excess[kind]:.1f} um")
            for kind, (text, _) in KINDS.items()]
x, top = die[0], die[1] - 4
for fill, frame, text in entries:
    width = 3.2 + picture.text_width(text, TEXT)
    if x + width > die[2]:
        x, top = die[0], top - 4.5
    if fill is not None:
        picture.box(fill, x, top - 1.1, x + 2.2, top + 1.1)
    if frame is not None:
        picture.outline(frame, x, top - 1.1, x + 2.2, top + 1.1, 0.35)
    picture.text(text_layer, text, x + 3.2, top, TEXT)
    x += width + 7

top -= 4.5
caption = (f"core_clk trunk in {os.path.basename(block_path)}, rule 2 of check_rules.tcl: {len(offending)} of {len(nets)} "
           f"non-leaf nets leave M6 and M7 beyond pin access, boxed where they do; vias not drawn")
picture.text(text_layer, caption, die[0], top, TEXT)

height = picture.save(picture_path, kdb.DBox(die[0] - 3, top - 3, die[2] + 3, die[3] + 3), WIDTH)
print(f"trunk_image: {picture_path}, {WIDTH} x {height}, {len(segments)} segments on {len(nets)} nets, "
      f"{len(offending)} offending, dips {count['dip']} ({excess['dip']:.1f} um), runs {count['run']} ({excess['run']:.1f} um)")
