#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, for the run records.

From each of <signoff>/timing/func/{SS,FF}/{setup,hold}.rpt (the signoff command's timing
reports), the path with the least slack is copied whole. A missing report, a report without
paths or a path without a slack line stops the script with an error, so that an empty record
is never written.

usage: worst_paths.py SIGNOFF_DIR RUN_LABEL > runs/paths_runNN.txt
"""
import re
import sys
from pathlib import Path


def paths_of(report):
    text = report.read_text()
    starts = [m.start() for m in re.finditer(r"^Startpoint: ", text, re.M)]
    if not starts:
        sys.exit(f"worst_paths: no path in {report}")
    bounds = starts + [len(text)]
    for begin, end in zip(bounds, bounds[1:]):
        chunk = text[begin:end].rstrip() + "\n"
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
        if not found:
            sys.exit(f"worst_paths: a path without a slack line in {report}")
        yield float(found.group(1)), chunk


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    root = Path(sys.argv[1])
    label = sys.argv[2]
    out = [f"Worst setup and hold paths of {label}'s sign-off run (func mode, SS and FF): from each of",
           "build/signoff/full/timing/func/{SS,FF}/{setup,hold}.rpt the path with the least slack, copied whole",
           "(written by scripts/worst_paths.py)", ""]
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            report = root / "timing" / "func" / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths: no report {report}")
            paths = list(paths_of(report))
            slack, chunk = min(paths, key=lambda entry: entry[0])
            out.append(f"==== func {corner} {check}: {len(paths)} paths in the report, "
                       f"least slack {slack * 1000:.1f} ps ====")
            out.append(chunk)
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
