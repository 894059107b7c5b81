# Usage: openroad -no_init -no_splash -exit -python scripts/patch_image.py START.odb FINAL.odb NETS.txt OUT.png WINDOWS.txt
# WINDOWS.txt lists the cells of scripts/drc_windows.py's grid that hold a patch cell or wire.
import os
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_draw import Picture, rgb

WIDTH = 1600
TEXT = 2.2
MARK = 0.9

start_path, final_path, nets_path, picture_path, windows_path = sys.argv[1:6]
GRID = (27, 17)
windows = set()
blocks = []
for path in (start_path, final_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    blocks.append(database.getChip().getBlock())
start, final = blocks
dbu = final.getDbUnitsPerMicron()


def microns(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def is_fill(inst):
    return inst.getMaster().getType() != "CORE" or inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))


die = microns(final.getDieArea())


def mark_windows(x1, y1, x2, y2):
    step_x, step_y = die[2] / GRID[0], die[3] / GRID[1]
    for i in range(int(x1 / step_x), min(int(x2 / step_x), GRID[0] - 1) + 1):
        for j in range(int(y1 / step_y), min(int(y2 / step_y), GRID[1] - 1) + 1):
            windows.add((i, j))
start_cells = {inst.getName(): inst for inst in start.getInsts() if not is_fill(inst)}
final_cells = {inst.getName(): inst for inst in final.getInsts() if not is_fill(inst)}
added = [final_cells[name] for name in final_cells if name not in start_cells]
removed = [start_cells[name] for name in start_cells if name not in final_cells]
resized = [final_cells[name] for name in final_cells if name in start_cells
           and final_cells[name].getMaster().getName() != start_cells[name].getMaster().getName()]
nets = [final.findNet(name) for name in open(nets_path).read().split()]
nets = [net for net in nets if net is not None]
if not nets or not (added or removed):
    print(f"patch_image: nothing to draw ({len(nets)} nets, {len(added)} added, {len(removed)} removed)")
    sys.exit(1)

# LAYERS
picture = Picture()
macro_layer = picture.layer(rgb(175, 175, 175))
die_layer = picture.layer(rgb(60, 60, 60))
wire_layer = picture.layer(rgb(40, 100, 220))
removed_layer = picture.layer(rgb(150, 150, 150))
added_layer = picture.layer(rgb(215, 25, 30))
resized_layer = picture.layer(rgb(240, 150, 0))
text_layer = picture.layer(rgb(0, 0, 0))

for inst in final.getInsts():
    if inst.getMaster().isBlock():
        picture.outline(macro_layer, *microns(inst.getBBox()), 0.25)
picture.outline(die_layer, *die, 0.3)

# REROUTED NETS
length = 0.0
shape = odb.dbShape()
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    # The Python binding has no dbWireShapeItr: the wire's paths give its shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            x1, y1, x2, y2 = microns(shape.getBox())
            length += max(x2 - x1, y2 - y1)
            picture.box(wire_layer, x1, y1, x2, y2)
            mark_windows(x1, y1, x2, y2)

# CELLS
for layer, cells in ((removed_layer, removed), (resized_layer, resized), (added_layer, added)):
    for inst in cells:
        x1, y1, x2, y2 = microns(inst.getBBox())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        picture.box(layer, x - MARK, y - MARK, x + MARK, y + MARK)
        if layer is not removed_layer:
            mark_windows(x1, y1, x2, y2)

# LEGEND
entries = [(added_layer, f"{len(added)} cells added"), (resized_layer, f"{len(resized)} start cells resized"),
           (removed_layer, f"{len(removed)} start cells removed (where they stood)"),
           (wire_layer, f"{len(nets)} nets routed again, {length:.0f} um"), (macro_layer, "SRAM macro")]
x, top = die[0], die[1] - 4
for fill, text in entries:
    width = 3.2 + picture.text_width(text, TEXT)
    if x + width > die[2]:
        x, top = die[0], top - 4.5
    picture.box(fill, x, top - 1.1, x + 2.2, top + 1.1)
    picture.text(text_layer, text, x + 3.2, top, TEXT)
    x += width + 7
top -= 4.5
picture.text(text_layer, f"functional patch in {os.path.basename(final_path)} against {os.path.basename(start_path)}",
             die[0], top, TEXT)
height = picture.save(picture_path, kdb.DBox(die[0] - 3, top - 3, die[2] + 3, die[3] + 3), WIDTH)
with open(windows_path, "w") as handle:
    handle.write("".join(f"{i} {j}\n" for i, j in sorted(windows)))
print(f"patch_image: {len(windows)} grid cells hold the patch ({windows_path})")
print(f"patch_image: {picture_path}, {WIDTH} x {height}, {len(added)} added, {len(resized)} resized, "
      f"{len(removed)} removed, {len(nets)} nets, {length:.0f} um of wire")
