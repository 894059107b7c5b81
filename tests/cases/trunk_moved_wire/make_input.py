# TRUNK WIRE MOVED BY ONE M6 TRACK
# A copy of a database in which the first M6 segment of one trunk net (clknet_0_core_clk unless
# FC_NET names another) ends 64 nm further along: the trunk comparison (flow/trunk_compare.py)
# must find that one net changed.
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FC_DESIGN"])
block = db.getChip().getBlock()
net = block.findNet(os.environ.get("FC_NET", "clknet_0_core_clk"))
wire = net.getWire()
ops = []
decoder = odb.dbWireDecoder()
decoder.begin(wire)
while True:
    op = decoder.next()
    if op == odb.dbWireDecoder.END_DECODE:
        break
    if op == odb.dbWireDecoder.PATH:
        ops.append(("path", decoder.getLayer(), decoder.getWireType()))
    elif op == odb.dbWireDecoder.POINT:
        ops.append(("point", decoder.getPoint()))
    elif op == odb.dbWireDecoder.POINT_EXT:
        ops.append(("point", decoder.getPoint_ext()))
    elif op == odb.dbWireDecoder.TECH_VIA:
        ops.append(("via", decoder.getTechVia()))
    elif op == odb.dbWireDecoder.RECT:
        index = decoder.getJunctionId()
        ops.append(("rect", [wire.getData(index + i) for i in range(4)]))
    else:
        raise SystemExit("opcode %s not handled" % op)

# The first M6 segment's end moves 64 nm along the wire
for i, item in enumerate(ops):
    if item[0] == "path" and item[1].getName() == "M6" and ops[i + 2][0] == "point":
        point = list(ops[i + 2][1])
        moved = "x" if point[0] != ops[i + 1][1][0] else "y"
        point[0 if moved == "x" else 1] += 64
        ops[i + 2] = ("point", point)
        print("moved_trunk_wire: %s M6 segment end moved by 64 in %s to %s" % (net.getName(), moved, point))
        break

odb.dbWire.destroy(wire)
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for item in ops:
    if item[0] == "path":
        encoder.newPath(item[1], item[2])
    elif item[0] == "point":
        encoder.addPoint(*item[1])
    elif item[0] == "via":
        encoder.addTechVia(item[1])
    else:
        encoder.addRect(*item[1])
encoder.end()
odb.write_db(db, os.environ["FC_OUTPUT"])
