#!/usr/bin/env python3
# RXDMA_OUT_DATA[37] ONE M5 TRACK EAST
# Copies the abstract $1 to $2 with the pin moved 0.048 um east, off its table position and
# off the x of rxdma_in_data[37].
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
lines = Path(source).read_text().splitlines(keepends=True)
pin = None
moved = 0
for index, line in enumerate(lines):
    match = re.match(r"\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line, re.S)
    if pin == "rxdma_out_data[37]" and rect:
        x1, y1, x2, y2 = (float(value) for value in rect.group(2, 3, 4, 5))
        lines[index] = f"{rect.group(1)}{x1 + 0.048:.3f} {y1:g} {x2 + 0.048:.3f} {y2:g}{rect.group(6)}"
        print(f"rxdma_out_data[37] from x = {x1:.3f} to {x1 + 0.048:.3f}")
        moved += 1
if moved != 1:
    sys.exit(f"make_input: expected one shape of rxdma_out_data[37], found {moved}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text("".join(lines))
