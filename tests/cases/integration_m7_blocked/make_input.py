#!/usr/bin/env python3
# ONE M7 OBSTRUCTION OVER THE WHOLE BLOCK
# Copies the abstract $1 to $2 with the slotted M7 obstruction replaced by the single one that
# write_abstract_lef -bloat_occupied_layers writes, which covers the reserved tracks.
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
pattern = re.compile(r"^    LAYER M7 [^\n]*\n(?:     RECT [^\n]*\n)+", re.M)
if not size or len(pattern.findall(text)) != 1:
    sys.exit("make_input: no SIZE or not one M7 obstruction in the abstract")
text = pattern.sub(f"    LAYER M7 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text)
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"M7 obstructed over 0 0 {size.group(1)} {size.group(2)}")
