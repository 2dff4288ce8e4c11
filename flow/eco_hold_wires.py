# Held wires for an ECO's detailed route (openroad -python).
#
#   openroad -python -exit flow/eco_hold_wires.py hold IN.odb OUT.odb NETS.txt
#   openroad -python -exit flow/eco_hold_wires.py release IN.odb OUT.odb NETS.txt
#   openroad -python -exit flow/eco_hold_wires.py free IN.odb OUT.odb NAMES.txt BOXES.txt HALO_UM
#
# hold: every signal net that still has its wire (the nets that the edit did
# not touch) gets the same wire with each path typed FIXED instead of ROUTED,
# and its name goes into NETS.txt. The detailed router reads a FIXED wire as
# fixed: it routes the nets without wires around it and never rips it up.
# release: the nets listed in NETS.txt whose wires are still FIXED get them
# back as ROUTED, so that the final database and DEF type every signal wire
# as the start database does.
# free: the held nets named in NAMES.txt, and those with a wire shape within
# HALO_UM of a box of BOXES.txt (x0 y0 x1 y1 in um, one a line: the
# violations that a try of the route left), get their wires typed ROUTED
# again, so that the next try may move them. The router rips up only the
# nets in a violation, so a freed net keeps its wire unless one needs it.
#
# A wire is decoded and encoded again with the same calls, so its data stay
# the same word for word and only the path opcodes' type bits change; each
# net is checked for that, and any other difference stops the script.
import sys

import odb

D = odb.dbWireDecoder


def decode(wire):
    decoder = D()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        if op == D.PATH:
            ops.append(("PATH", decoder.getLayer(), decoder.getWireType()))
        elif op == D.RULE:
            ops.append(("RULE", decoder.getRule()))
        elif op == D.POINT:
            ops.append(("POINT",) + tuple(decoder.getPoint()))
        elif op == D.POINT_EXT:
            ops.append(("POINT_EXT",) + tuple(decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            ops.append(("TECH_VIA", decoder.getTechVia()))
        elif op == D.VIA:
            ops.append(("VIA", decoder.getVia()))
        elif op == D.RECT:
            # The decoder's getRect returns through reference arguments,
            # which the Python binding cannot pass: read the four offsets
            # from the wire's data at the opcode's index
            index = decoder.getJunctionId()
            ops.append(("RECT",) + tuple(wire.getData(index + k) for k in range(4)))
        else:
            # Junctions, shorts, virtual wires, terminals and colours do not
            # occur in this flow's routed wires; any of them stops the script
            raise RuntimeError(f"net {wire.getNet().getName()}: opcode {op} is not handled")


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    i = 0
    while i < len(ops):
        op = ops[i]
        kind = op[0]
        if kind == "PATH":
            if i + 1 < len(ops) and ops[i + 1][0] == "RULE":
                encoder.newPath(op[1], wire_type, ops[i + 1][1])
                i += 2
                continue
            encoder.newPath(op[1], wire_type)
        elif kind == "RULE":
            raise RuntimeError(f"net {wire.getNet().getName()}: a rule without its path")
        elif kind == "POINT":
            encoder.addPoint(op[1], op[2])
        elif kind == "POINT_EXT":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "TECH_VIA":
            encoder.addTechVia(op[1])
        elif kind == "VIA":
            encoder.addVia(op[1])
        elif kind == "RECT":
            encoder.addRect(op[1], op[2], op[3], op[4])
        i += 1
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(j), wire.getData(j)) for j in range(wire.length())]


def retype(net, wire_type):
    wire = net.getWire()
    ops = decode(wire)
    before = raw(wire)
    encode(wire, ops, wire_type)
    after = raw(wire)
    paths = [o for o in decode(wire) if o[0] == "PATH"]
    if len(before) != len(after) or any(a[1] != b[1] for a, b in zip(before, after)) \
            or any(o[2] != wire_type for o in paths):
        raise RuntimeError(f"net {net.getName()}: the wire changed beyond its type")


def shape_boxes(wire):
    """Boxes of a wire's segments and vias (vias as the via's cut point)."""
    layer, last = None, None
    for op in decode(wire):
        kind = op[0]
        if kind == "PATH":
            layer, last = op[1], None
        elif kind in ("POINT", "POINT_EXT"):
            point = (op[1], op[2])
            half = layer.getWidth() // 2
            start = last if last is not None else point
            yield (min(start[0], point[0]) - half, min(start[1], point[1]) - half,
                   max(start[0], point[0]) + half, max(start[1], point[1]) + half)
            last = point
        elif kind in ("TECH_VIA", "VIA") and last is not None:
            via = op[1]
            yield (last[0], last[1], last[0], last[1])
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()


def free_near(block, name_file, box_file, halo_um):
    dbu = block.getDbUnitsPerMicron()
    halo = int(float(halo_um) * dbu)
    grid = 5 * dbu
    cells = {}
    with open(box_file) as listing:
        for line in listing:
            if not line.split():
                continue
            x0, y0, x1, y1 = (int(round(float(v) * dbu)) for v in line.split())
            box = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            for gx in range(box[0] // grid, box[2] // grid + 1):
                for gy in range(box[1] // grid, box[3] // grid + 1):
                    cells.setdefault((gx, gy), []).append(box)

    def near(rect):
        for gx in range(rect[0] // grid, rect[2] // grid + 1):
            for gy in range(rect[1] // grid, rect[3] // grid + 1):
                for box in cells.get((gx, gy), ()):
                    if rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]:
                        return True
        return False

    with open(name_file) as listing:
        named = set(listing.read().split())
    freed = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        if not any(o[2] == "FIXED" for o in decode(wire) if o[0] == "PATH"):
            continue
        if net.getName() in named or any(near(rect) for rect in shape_boxes(wire)):
            retype(net, "ROUTED")
            freed += 1
    print(f"free: {freed} held nets in or within {halo_um} um of a violation typed ROUTED again")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "free":
        db = odb.dbDatabase.create()
        odb.read_db(db, sys.argv[2])
        free_near(db.getChip().getBlock(), sys.argv[4], sys.argv[5], sys.argv[6])
        odb.write_db(db, sys.argv[3])
        return
    if len(sys.argv) != 5 or sys.argv[1] not in ("hold", "release"):
        raise SystemExit("usage: eco_hold_wires.py hold|release IN.odb OUT.odb NETS.txt, "
                         "or free IN.odb OUT.odb NAMES.txt BOXES.txt HALO_UM")
    mode, source, target, names = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    count = 0
    if mode == "hold":
        held = []
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            if any(o[2] != "ROUTED" for o in decode(net.getWire()) if o[0] == "PATH"):
                raise RuntimeError(f"net {net.getName()}: a path that is not ROUTED")
            retype(net, "FIXED")
            held.append(net.getName())
        with open(names, "w") as out:
            out.write("".join(name + "\n" for name in held))
        count = len(held)
        print(f"hold: {count} nets' wires typed FIXED, "
              f"{sum(1 for n in block.getNets() if not n.isSpecial() and n.getWire() is None)} signal nets without wires")
    else:
        freed = 0
        with open(names) as listing:
            for name in listing.read().split():
                net = block.findNet(name)
                if net is None:
                    raise RuntimeError(f"net {name} of the list is not in the database")
                if net.getWire() is None:
                    raise RuntimeError(f"net {name} has no wire after the route")
                types = {o[2] for o in decode(net.getWire()) if o[0] == "PATH"}
                if types == {"ROUTED"}:
                    freed += 1
                    continue
                if types != {"FIXED"}:
                    raise RuntimeError(f"net {name}: paths of types {sorted(types)}")
                retype(net, "ROUTED")
                count += 1
        print(f"release: {count} held nets' wires typed ROUTED again, {freed} listed nets were freed and routed")
    odb.write_db(db, target)


main()
