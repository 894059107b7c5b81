# Signal wire length by layer (centre lines) and vias by cut, over all nets and over the trunk
import os
import odb
from collections import Counter

trunk = set(open(os.environ["FC_TRUNK"]).read().split())
for path in os.environ["FC_DESIGNS"].split():
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    length = {"all": Counter(), "trunk": Counter()}
    vias = {"all": Counter(), "trunk": Counter()}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        groups = ["all", "trunk"] if net.getName() in trunk else ["all"]
        decoder.begin(wire)
        layer = None
        last = None
        points = {}
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = points.get(decoder.getJunctionValue()) if op != odb.dbWireDecoder.PATH else None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    for group in groups:
                        length[group][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                points[decoder.getJunctionId()] = point
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                for group in groups:
                    vias[group][bottom] += 1
                layer = via.getTopLayer().getName() if bottom == layer else bottom
                points[decoder.getJunctionId()] = last
    for group in ("all", "trunk"):
        layers = sorted(length[group], key=lambda name: int(name[1:]))
        print("%s %s: wire %.1f um (%s), vias %d (%s)" % (
            os.path.basename(path), group, sum(length[group].values()) / 1000.0,
            ", ".join("%s %.1f" % (name, length[group][name] / 1000.0) for name in layers),
            sum(vias[group].values()),
            ", ".join("%s-up %d" % (name, vias[group][name]) for name in sorted(vias[group], key=lambda n: int(n[1:])))))
