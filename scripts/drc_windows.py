#!/usr/bin/env python3
"""Windows judged by the signoff command's drc check, over several draws, for the run records.

Each argument is the drc folder of one run of the check (--only drc --seed N, each with its own
--out). Every cut GDS (window*.gds) is placed in a 27 x 17 grid of the die by the centre of its
median of its layers' bounding-box centres; two cuts of one draw could fall into one cell, so a
count may be low. A folder without cuts, or a cut without such shapes, stops the
script with an error. Run with $PYTHON_EXE, which has the klayout module.

With --need CELLS (lines of 'column row'), it also lists the cells of CELLS that no draw
judged, and exits 1 while any is left.

usage: drc_windows.py [--need CELLS] DRC_FOLDER [DRC_FOLDER ...]
"""
import glob
import statistics
import sys

import klayout.db as db

DIE = (265.248, 166.32)
GRID = (27, 17)


def centre(path):
    """Median, in x and in y, of the centres of the bounding boxes of the cut's layers: most
    layers hold only shapes near the window, and the few that carry long straps across the die
    do not move the median."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        point = region.bbox().to_dtype(layout.dbu).center()
        xs.append(point.x)
        ys.append(point.y)
    if not xs:
        sys.exit(f"drc_windows: no shapes in {path}")
    return statistics.median(xs), statistics.median(ys)


def main():
    arguments = sys.argv[1:]
    need = None
    if arguments[:1] == ["--need"]:
        need = {tuple(int(v) for v in line.split()) for line in open(arguments[1]) if line.strip()}
        if not need:
            sys.exit(f"drc_windows: no cells in {arguments[1]}")
        arguments = arguments[2:]
    if not arguments:
        sys.exit(__doc__)
    seen = set()
    for folder in arguments:
        cuts = sorted(glob.glob(f"{folder}/window*.gds"))
        if not cuts:
            sys.exit(f"drc_windows: no window*.gds in {folder}")
        cells = set()
        for cut in cuts:
            x, y = centre(cut)
            cells.add((int(x / (DIE[0] / GRID[0])), int(y / (DIE[1] / GRID[1]))))
        new = len(cells - seen)
        seen |= cells
        print(f"{folder}: {len(cuts)} cuts, {len(cells)} grid cells, {new} new, {len(seen)} in all")
    if need is not None:
        left = sorted(need - seen)
        print(f"needed: {len(need)} grid cells, {len(need) - len(left)} judged, {len(left)} not: "
              + " ".join(f"({i},{j})" for i, j in left))
        if left:
            sys.exit(1)


if __name__ == "__main__":
    main()
