# TRUNK STAGE: wires of the trunk-only route copied into the block, encoded as FIXED (flow/trunk.sh).
# FC_SOURCE holds the routed nets, FC_TARGET the block, FC_TRUNK lists the nets to copy.
import os
import odb

source_path = os.environ["FC_SOURCE"]
target_path = os.environ["FC_TARGET"]
output_path = os.environ["FC_OUTPUT"]
wire_type = os.environ.get("FC_WIRE_TYPE", "FIXED")
names = open(os.environ["FC_TRUNK"]).read().split()

source = odb.dbDatabase.create()
odb.read_db(source, source_path)
target = odb.dbDatabase.create()
odb.read_db(target, target_path)
source_block = source.getChip().getBlock()
target_block = target.getChip().getBlock()
target_tech = target.getTech()


def box_list(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes())


# Block vias are copied by their boxes; a name already in the target must have the same boxes
def block_via(via):
    found = target_block.findVia(via.getName())
    if found:
        if box_list(found) != box_list(via):
            raise SystemExit("via %s differs between the blocks" % via.getName())
        return found
    copy = odb.dbVia.create(target_block, via.getName())
    for layer, x1, y1, x2, y2 in box_list(via):
        odb.dbBox.create(copy, target_tech.findLayer(layer), x1, y1, x2, y2)
    copy.setDefault(via.isDefault())
    copied.append(via.getName())
    return copy


# The decoder's getRect takes references that the Python binding cannot pass, so a patch
# rectangle is read from the wire's data: the rectangle opcode and its three operands
def patch(wire, index, name):
    codes = [wire.getOpcode(index + i) & 0x1f for i in range(4)]
    if codes != [14, 11, 11, 11]:
        raise SystemExit("net %s: no patch rectangle at %d (%s)" % (name, index, codes))
    return [wire.getData(index + i) for i in range(4)]


copied = []
counts = {"nets": 0, "ops": 0, "tech vias": 0, "block vias": 0, "patches": 0}
decoder = odb.dbWireDecoder()
for name in names:
    source_net = source_block.findNet(name)
    target_net = target_block.findNet(name)
    if source_net is None or target_net is None:
        raise SystemExit("net %s missing" % name)
    wire = source_net.getWire()
    if wire is None:
        raise SystemExit("net %s has no wire in %s" % (name, source_path))
    if target_net.getWire():
        odb.dbWire.destroy(target_net.getWire())
    target_wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(target_wire)
    junctions = {}
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        counts["ops"] += 1
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if decoder.peek() == odb.dbWireDecoder.RULE:
                raise SystemExit("net %s has a wire rule" % name)
            if op == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type)
            elif op == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
            elif op == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            counts["tech vias"] += 1
        elif op == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
            counts["block vias"] += 1
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*patch(wire, decoder.getJunctionId(), name))
            counts["patches"] += 1
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findITerm(iterm.getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit("net %s: opcode %s not handled" % (name, op))
    encoder.end()
    counts["nets"] += 1

print("transfer: %s, block vias copied %s, wire type %s" % (counts, copied, wire_type))
odb.write_db(target, output_path)
