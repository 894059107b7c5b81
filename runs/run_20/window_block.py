# Input for a trunk pass that blocks whole pin windows: the trunk nets that passed rule 2 keep
# their wires, the offending nets lose theirs, and every other net's pin window that an offending
# segment lies in is obstructed on the segment's layer, minus the windows of every offending net
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FC_DESIGN"])
block = db.getChip().getBlock()
names = open(os.environ["FC_TRUNK"]).read().split()
layers = os.environ.get("FC_BLOCK_LAYERS", "M4 M5").split()

# WINDOW SIZES
sizes = {}
items = os.environ["FC_WIN"].split()
for index in range(0, len(items), 3):
    layer, dx, dy = items[index:index + 3]
    sizes[layer] = (round(float(dx) * 1000), round(float(dy) * 1000))


# Offending segments as written by check_rules_detail.tcl: name kind {layer x y} {layer x y} ...
def fields(line):
    result, depth, current = [], 0, ""
    for char in line:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        if char == "}":
            depth -= 1
            if depth == 0:
                result.append(current)
                current = ""
                continue
        if char == " " and depth == 0:
            if current:
                result.append(current)
            current = ""
            continue
        current += char
    if current:
        result.append(current)
    return result


segments = []
for line in open(os.environ["FC_DETAIL"]).read().splitlines():
    if not line.strip():
        continue
    name, kind, start, end = fields(line)[:4]
    layer, x1, y1 = start.split()
    _, x2, y2 = end.split()
    segments.append((name, kind, layer, int(x1), int(y1), int(x2), int(y2)))
bad = sorted(set(segment[0] for segment in segments))

# PIN WINDOWS
pins = []
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit("net %s missing" % name)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append((name, iterm.getInst().getName() + "/" + iterm.getMTerm().getName(),
                     box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        pins.append((name, bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def window(pin, layer):
    grow_x, grow_y = sizes[layer]
    return (pin[2] - grow_x, pin[3] - grow_y, pin[4] + grow_x, pin[5] + grow_y)


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        pieces.append((x1, low, a1, high))
    if a2 < x2:
        pieces.append((a2, low, x2, high))
    return pieces


# OBSTRUCTED WINDOWS
rects = []
report = []
seen = set()
for name, kind, layer, x1, y1, x2, y2 in segments:
    lower_x, lower_y, upper_x, upper_y = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    own = [window(pin, layer) for pin in pins if pin[0] == name] if layer in sizes else []
    open_windows = [window(pin, layer) for pin in pins if pin[0] in bad] if layer in sizes else []
    hits = []
    for pin in pins:
        if layer not in layers or layer not in sizes:
            break
        box = window(pin, layer)
        if box[0] <= upper_x and box[2] >= lower_x and box[1] <= upper_y and box[3] >= lower_y:
            hits.append((pin, box))
    inside_own = any(box[0] <= lower_x and box[2] >= upper_x and box[1] <= lower_y and box[3] >= upper_y
                     for box in own)
    blocked = []
    for pin, box in hits:
        if pin[0] == name:
            continue
        blocked.append("%s %s%s" % (pin[0], pin[1], " (offending, left open)" if pin[0] in bad else ""))
        if (layer, box) in seen:
            continue
        seen.add((layer, box))
        pieces = [box]
        # A window shared with another offending net stays open so that net can reach its pin
        for cut in open_windows:
            pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
        rects.extend((layer,) + piece for piece in pieces)
    report.append("%s %s %s %d %d %d %d: own window %s, other windows %d %s" % (
        name, kind, layer, x1, y1, x2, y2, "holds it" if inside_own else "does not hold it",
        len(blocked), "; ".join(blocked)))

with open(os.environ["FC_EXTRA"], "w") as handle:
    for rect in rects:
        handle.write("%s %d %d %d %d\n" % rect)
with open(os.environ["FC_REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")

# OFFENDING WIRES REMOVED
for name in bad:
    odb.dbWire.destroy(block.findNet(name).getWire())
with open(os.environ["FC_KEEP"], "w") as handle:
    handle.write("\n".join(name for name in names if name not in bad) + "\n")
odb.write_db(db, os.environ["FC_OUTPUT"])
print("window_block: %d nets lose their wires, %d kept, %d obstruction rectangles" % (
    len(bad), len(names) - len(bad), len(rects)))
