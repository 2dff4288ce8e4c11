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
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import decode, encode, near_violations  # noqa: E402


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
    near = near_violations(box_file, halo_um, block.getDbUnitsPerMicron())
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
