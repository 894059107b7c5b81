# TRUNK ROUTE: INPUT OF A FURTHER PASS (doc/plan.rst, "Trunk route")
# From rule 2's segments on the block after a pass (check_rules.tcl with FC_SEGMENTS) and that
# pass's pin windows: the nets that still leave M6 and M7 beyond pin access go to FC_ONLY, to
# be routed again, and FC_EXTRA gets obstructions for the next pass:
# - every other net's pin window that an offending segment lies in, on the segment's layer,
#   less the windows of the nets routed again (a step there used another pin's window);
# - an offending segment that lies in no other net's window, on its layer, less its own net's
#   M4 windows, where the pin's via stack lands.
# Plain Python: it reads and writes text only.
import os
import sys

dbu = 1000
segments_path = os.environ["FC_SEGMENTS"]
windows_path = os.environ["FC_WINDOWS"]


def name(token):
    return token.strip("{}")


# Offending segments: net layer x1 y1 x2 y2 (um) verdict excess
segments = []
lines = open(segments_path).read().splitlines()
if not lines:
    sys.exit("trunk_repass: %s is empty" % segments_path)
for line in lines:
    fields = line.split()
    if len(fields) != 8 or fields[6] not in ("ok", "dip", "run"):
        sys.exit("trunk_repass: unparsed segment line: %s" % line)
    net, layer, x1, y1, x2, y2, verdict, _ = fields
    if verdict == "ok":
        continue
    x1, y1, x2, y2 = (round(float(value) * dbu) for value in (x1, y1, x2, y2))
    segments.append((net, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
bad = sorted(set(segment[0] for segment in segments))

# Windows of the pass: net pin layer x1 y1 x2 y2 (database units), names as Tcl lists
windows = []
for line in open(windows_path).read().splitlines():
    fields = line.split()
    if len(fields) != 7:
        sys.exit("trunk_repass: unparsed window line: %s" % line)
    windows.append((name(fields[0]), name(fields[1]), fields[2]) + tuple(int(v) for v in fields[3:]))
if not windows:
    sys.exit("trunk_repass: no windows in %s" % windows_path)


def overlaps(box, x1, y1, x2, y2):
    return box[0] <= x2 and box[2] >= x1 and box[1] <= y2 and box[3] >= y1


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


def cut_all(rect, cuts):
    pieces = [rect]
    for cut in cuts:
        pieces = [piece for part in pieces for piece in subtract(part, cut)]
    return pieces


rects = []
seen = set()
report = []
for net, layer, x1, y1, x2, y2 in segments:
    open_windows = [w[3:] for w in windows if w[2] == layer and w[0] in bad]
    others = [w for w in windows if w[2] == layer and w[0] != net and overlaps(w[3:], x1, y1, x2, y2)]
    if others:
        for window in others:
            if (layer, window[3:]) in seen:
                continue
            seen.add((layer, window[3:]))
            rects.extend((layer,) + piece for piece in cut_all(window[3:], open_windows))
        report.append("%s %s %d %d %d %d: in the windows of %s" % (
            net, layer, x1, y1, x2, y2, ", ".join("%s %s" % (w[0], w[1]) for w in others)))
    else:
        own_m4 = [w[3:] for w in windows if w[2] == "M4" and w[0] == net]
        box = (x1 - 12, y1 - 12, x2 + 12, y2 + 12)
        pieces = cut_all(box, own_m4)
        rects.extend((layer,) + piece for piece in pieces)
        report.append("%s %s %d %d %d %d: in its own window only, %d obstruction pieces" % (
            net, layer, x1, y1, x2, y2, len(pieces)))

with open(os.environ["FC_ONLY"], "w") as handle:
    handle.write("".join(net + "\n" for net in bad))
with open(os.environ["FC_EXTRA"], "w") as handle:
    handle.write("".join("%s %d %d %d %d\n" % rect for rect in rects))
for line in report:
    print("trunk_repass: " + line)
print("trunk_repass: %d offending segments on %d nets, %d obstruction rectangles" % (
    len(segments), len(bad), len(rects)))
