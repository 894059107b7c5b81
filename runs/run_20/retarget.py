# Input for a second trunk pass: the trunk nets that passed rule 2 keep their wires as FIXED,
# the others lose theirs, and each offending segment gets an obstruction on its layer, unless
# that would touch a kept wire
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FC_DESIGN"])
block = db.getChip().getBlock()
tech = db.getTech()
names = open(os.environ["FC_TRUNK"]).read().split()
bloat = int(os.environ.get("FC_BLOAT", "40"))
dbu = block.getDbUnitsPerMicron()

# Offending segments, as check_rules.tcl writes them with FC_SEGMENTS set:
# net layer x1 y1 x2 y2 (um) verdict excess
segments = []
bad = set()
for line in open(os.environ["FC_SEGMENTS"]):
    name, layer, x1, y1, x2, y2, verdict, _ = line.split()
    if verdict == "ok":
        continue
    bad.add(name)
    segments.append((name, layer) + tuple(round(float(value) * dbu) for value in (x1, y1, x2, y2)))


def wire_boxes(wire):
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            half = layer.getWidth() // 2
            if last is not None:
                boxes.append((layer.getName(), min(point[0], last[0]) - half, min(point[1], last[1]) - half,
                              max(point[0], last[0]) + half, max(point[1], last[1]) + half))
            last = point
        elif op == odb.dbWireDecoder.TECH_VIA:
            for box in decoder.getTechVia().getBoxes():
                if box.getTechLayer().getType() == "ROUTING":
                    boxes.append((box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                  last[0] + box.xMax(), last[1] + box.yMax()))
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(index + i) for i in range(4)]
            boxes.append((layer.getName(), last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
    return boxes


kept = []
for name in names:
    net = block.findNet(name)
    if name in bad:
        odb.dbWire.destroy(net.getWire())
    else:
        kept.extend(wire_boxes(net.getWire()))

# The kept nets are encoded again as FIXED by transfer.py from this database
spacing = {layer.getName(): layer.getSpacing() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
written = 0
skipped = []
with open(os.environ["FC_EXTRA"], "w") as handle:
    for name, layer, x1, y1, x2, y2 in segments:
        half = tech.findLayer(layer).getWidth() // 2 + bloat
        rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        gap = spacing[layer]
        touching = [box for box in kept if box[0] == layer and box[1] < rect[2] + gap and box[3] > rect[0] - gap
                    and box[2] < rect[3] + gap and box[4] > rect[1] - gap]
        if touching:
            skipped.append((name, layer, rect))
            continue
        handle.write("%s %d %d %d %d\n" % ((layer,) + rect))
        written += 1
print("retarget: %d nets lose their wires, %d kept, %d obstructions written, %d skipped beside kept wires: %s"
      % (len(bad), len(names) - len(bad), written, len(skipped), skipped[:5]))
with open(os.environ["FC_KEEP"], "w") as handle:
    handle.write("\n".join(name for name in names if name not in bad) + "\n")
odb.write_db(db, os.environ["FC_OUTPUT"])
