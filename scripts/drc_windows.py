#!/usr/bin/env python3
# Usage: drc_windows.py DIE_WIDTH DIE_HEIGHT OUT_FOLDER [OUT_FOLDER ...] (signoff output folders)
# Which 10 um windows of the die the drc check judged, over runs with several seeds. Each
# window's cut GDS holds every shape that touches the window grown by a small margin, so the
# bounding box of its small via cuts finds the window again.
import glob
import math
import sys

import klayout.db as kdb

CUT_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]
CUT_SIZE = 0.2

width, height = float(sys.argv[1]), float(sys.argv[2])
folders = sys.argv[3:]
if not folders:
    sys.exit("drc_windows: no output folder given")
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
step_x, step_y = width / columns, height / rows

# WINDOWS BY RUN
judged = {}
for folder in folders:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}/drc")
    found = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = kdb.DBox()
        for number in CUT_LAYERS:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            for shape in top.begin_shapes_rec(index).each():
                cut = shape.shape().dbbox().transformed(shape.dtrans())
                if cut.width() < CUT_SIZE and cut.height() < CUT_SIZE:
                    box += cut
        if box.empty():
            sys.exit(f"drc_windows: no via cut in {path}")
        centre = box.center()
        found.add((min(columns - 1, int(centre.x / step_x)), min(rows - 1, int(centre.y / step_y))))
    if len(found) != len(files):
        sys.exit(f"drc_windows: {len(files)} windows in {folder} map to {len(found)} places")
    new = found - set(judged)
    for window in found:
        judged.setdefault(window, folder)
    print(f"{folder}: {len(files)} windows, {len(new)} not judged before")

# MAP
print(f"judged {len(judged)} of {columns * rows} windows ({columns} x {rows}); map, north at the top, # judged")
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in judged else "." for column in range(columns)))
