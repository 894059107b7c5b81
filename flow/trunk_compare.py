# TRUNK HELD: the trunk wires of two databases compared net by net, the shapes as decoded and
# the raw wire data (flow.mk, trunk-held-*). FC_TRUNK lists the nets, FC_PAIR names the two files.
import os
import sys
import odb

names = open(os.environ["FC_TRUNK"]).read().split()
paths = os.environ["FC_PAIR"].split()
blocks = []
for path in paths:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    blocks.append(db.getChip().getBlock())


def shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    points = {}
    layer = None
    last = None
    types = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            types.add(decoder.getWireType())
            last = points.get(decoder.getJunctionValue()) if op != odb.dbWireDecoder.PATH else None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint_ext() if op == odb.dbWireDecoder.POINT_EXT
                          else decoder.getPoint() + [None])
            if last is not None and last[:2] != point[:2]:
                ends = sorted([last, point], key=lambda p: p[:2])
                items.append(("wire", layer) + tuple(ends))
            elif last is not None:
                items.append(("point", layer) + point)
            last = point
            points[decoder.getJunctionId()] = point
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            items.append(("via", via.getName(), last[0], last[1]))
            layer = (via.getTopLayer() if via.getBottomLayer().getName() == layer
                     else via.getBottomLayer()).getName()
            last = (last[0], last[1], None)
            points[decoder.getJunctionId()] = last
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            items.append(("rect", layer, last[:2]) + tuple(wire.getData(index + i) for i in range(4)))
        elif op == odb.dbWireDecoder.ITERM:
            items.append(("iterm", decoder.getITerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            items.append(("bterm", decoder.getBTerm().getName()))
    return sorted(items, key=repr), types


def raw(wire, mask):
    return ([wire.getData(i) for i in range(wire.length())],
            [wire.getOpcode(i) & mask for i in range(wire.length())])


changed = []
identical = 0
same_data = 0
summary = {}
for name in names:
    wires = [block.findNet(name).getWire() for block in blocks]
    if None in wires:
        changed.append("%s: no wire in %s" % (name, [paths[i] for i, w in enumerate(wires) if w is None]))
        continue
    (first, first_types), (second, second_types) = shapes(wires[0]), shapes(wires[1])
    summary.setdefault("types", set()).update(["%s:%s" % (p, sorted(t)) for p, t in
                                              ((0, first_types), (1, second_types))])
    if first != second:
        only_first = [item for item in first if item not in second]
        only_second = [item for item in second if item not in first]
        changed.append("%s: %d shapes only in the first, %d only in the second, e.g. %s / %s" % (
            name, len(only_first), len(only_second), only_first[:2], only_second[:2]))
        continue
    if raw(wires[0], 0x1f) == raw(wires[1], 0x1f):
        same_data += 1
    if raw(wires[0], 0xff) == raw(wires[1], 0xff):
        identical += 1

print("compare: %d trunk nets, %d with equal shapes, %d with equal wire data and opcodes apart from the wire type, "
      "%d byte-identical; wire types %s" % (len(names), len(names) - len(changed), same_data, identical,
                                            sorted(summary.get("types", []))))
for line in changed[:20]:
    print("CHANGED", line)
print("compare: %s" % ("PASS all trunk wires unchanged" if not changed else "FAIL %d trunk wires changed" % len(changed)))
sys.exit(1 if changed else 0)
