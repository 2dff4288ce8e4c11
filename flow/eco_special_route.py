# Held wires as special wires for an ECO's detailed route (openroad -python).
#
#   openroad -python -exit flow/eco_special_route.py hold BASE.odb OUT.odb HELD.txt
#   openroad -python -exit flow/eco_special_route.py free IN.odb OUT.odb NAMES.txt BOXES.txt HALO_UM
#   openroad -python -exit flow/eco_special_route.py unblock IN.odb OUT.odb PINS
#   openroad -python -exit flow/eco_special_route.py splice BASE.odb ROUTED.odb OUT.odb HELD.txt
#
# The detailed router moves wires that are typed FIXED and nets that are
# dont_touch when it mends a violation, but it routes no special net and
# moves none of its shapes. So the route runs on a scratch database:
#
# hold: every signal net of BASE that still has its wire (the nets that the
# edit did not touch) becomes special in OUT, with each shape of its wire
# (segments with their extensions, vias and patches) as a special box of the
# same layer and extent, and without its guides, which the router would read
# as unconnected; its name goes into HELD.txt. The nets without
# wires, which the router routes, stay as they are.
# free: after a try that leaves violations, the held nets named in NAMES.txt
# and those with a shape within HALO_UM of a box of BOXES.txt (x0 y0 x1 y1 in
# um, one a line; with a negative HALO_UM only the named nets) become
# ordinary nets again in IN, with the wire and guides
# that BASE gives them, so that the next try may move them; they leave
# HELD.txt.
# BASE and HELD.txt are those of the hold step, named by ECO_HOLD_BASE and
# ECO_HELD_LIST in the environment.
# unblock: the nets of each instance with a pin in PINS (INSTANCE/PIN, the
# pins that the router found without access, DRT-1231) lose their wires in
# IN, and the held ones among them become ordinary and leave HELD.txt, so
# that the next try routes them afresh.
# splice: BASE, with the wire that ROUTED gives each net that is not held,
# is written as OUT; the held nets keep BASE's wires word for word.
#
# A held net's boxes are checked against its wire's shapes one for one, and a
# copied wire against its source opcode for opcode; any difference stops.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import decode, encode, near_violations  # noqa: E402


def wire_shapes(wire):
    """Each shape of a wire as (layer name or None, via or None, x0, y0, x1, y1)."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append((None, via, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append((box.getTechLayer(), None, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def shape_count(ops):
    """Shapes that the path iterator gives for a wire's opcodes: a segment
    for each point after the first of a path, and a via. Patches (RECT) it
    leaves out; rect_shapes gives them."""
    count, points = 0, 0
    for op in ops:
        if op[0] == "PATH":
            points = 0
        elif op[0] in ("POINT", "POINT_EXT"):
            count += 1 if points else 0
            points += 1
        elif op[0] in ("TECH_VIA", "VIA"):
            count += 1
            points = max(points, 1)
    return count


def rect_shapes(ops):
    """A patch is a box offset from the last point, on the path's layer as it
    stands after any via."""
    shapes = []
    layer, last = None, None
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            layer, last = op[1], None
        elif kind in ("POINT", "POINT_EXT"):
            last = (op[1], op[2])
        elif kind in ("TECH_VIA", "VIA"):
            via = op[1]
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif kind == "RECT":
            if last is None:
                raise RuntimeError("a patch without a point")
            shapes.append((layer, None, last[0] + op[1], last[1] + op[2], last[0] + op[3], last[1] + op[4]))
    return shapes


def translate(ops, tech, block):
    """A wire's opcodes with the layers, vias and rules of another database."""
    out = []
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            layer = tech.findLayer(op[1].getName())
            if layer is None:
                raise RuntimeError(f"layer {op[1].getName()} is not in the target")
            out.append(["PATH", layer, op[2]])
        elif kind == "RULE":
            rule = op[1]
            ndr = rule.getNonDefaultRule()
            target = block.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
            layer = tech.findLayer(rule.getLayer().getName())
            found = target.getLayerRule(layer) if target is not None else None
            if found is None:
                raise RuntimeError(f"rule {ndr.getName()} on {rule.getLayer().getName()} is not in the target")
            out.append(["RULE", found])
        elif kind == "TECH_VIA":
            via = tech.findVia(op[1].getName())
            if via is None:
                raise RuntimeError(f"via {op[1].getName()} is not in the target")
            out.append(["TECH_VIA", via])
        elif kind == "VIA":
            via = block.findVia(op[1].getName())
            if via is None:
                raise RuntimeError(f"block via {op[1].getName()} is not in the target")
            out.append(["VIA", via])
        else:
            out.append(list(op))
    return out


def names_of(ops):
    """Opcodes with objects replaced by names, to compare across databases."""
    out = []
    for op in ops:
        row = []
        for item in op:
            if isinstance(item, (str, int)):
                row.append(item)
            elif op[0] == "RULE":
                row.append((item.getNonDefaultRule().getName(), item.getLayer().getName()))
            else:
                row.append(item.getName())
        out.append(tuple(row))
    return out


def copy_wire(source_net, target_net, tech, block):
    ops = decode(source_net.getWire())
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    encode(wire, translate(ops, tech, block))
    if names_of(decode(wire)) != names_of(ops):
        raise RuntimeError(f"net {target_net.getName()}: the copied wire differs from its source")


def make_special(net):
    """The net's wire as special boxes; the wire itself is removed."""
    wire = net.getWire()
    ops = decode(wire)
    shapes = wire_shapes(wire)
    if len(shapes) != shape_count(ops):
        raise RuntimeError(f"net {net.getName()}: {len(shapes)} shapes for {shape_count(ops)} in the opcodes")
    shapes += rect_shapes(ops)
    swire = odb.dbSWire_create(net, "ROUTED")
    for layer, via, x0, y0, x1, y1 in shapes:
        if via is not None:
            bbox = via.getBBox()
            odb.dbSBox_create(swire, via, x0 - bbox.xMin(), y0 - bbox.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
    boxes = [box for sw in net.getSWires() for box in sw.getWires()]
    if len(boxes) != len(shapes):
        raise RuntimeError(f"net {net.getName()}: {len(boxes)} special boxes for {len(shapes)} shapes")
    made = sorted((b.getTechLayer().getName() if not b.isVia() else b.getTechVia().getName(),
                   b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in boxes)
    wanted = sorted((layer.getName() if via is None else via.getName(), x0, y0, x1, y1)
                    for layer, via, x0, y0, x1, y1 in shapes)
    if made != wanted:
        raise RuntimeError(f"net {net.getName()}: the special boxes differ from the shapes: {made} {wanted}")
    odb.dbWire_destroy(wire)
    # The router reads a special net's guides as unconnected (DRT-0218)
    net.clearGuides()
    net.setSpecial()


def unmake_special(net, base_net, tech, block):
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    copy_wire(base_net, net, tech, block)
    copy_guides(base_net, net, tech)


def copy_guides(base_net, net, tech):
    for guide in base_net.getGuides():
        via_layer = guide.getViaLayer()
        copy = odb.dbGuide_create(net, tech.findLayer(guide.getLayer().getName()),
                                  tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                                  guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())


def signal_nets(block):
    return [n for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND")]


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def hold(base, target, held_list):
    db, block = read(base)
    held = []
    for net in signal_nets(block):
        if net.isSpecial():
            raise RuntimeError(f"net {net.getName()} is special before the hold")
        if net.getWire() is None:
            continue
        make_special(net)
        held.append(net.getName())
    with open(held_list, "w") as out:
        out.write("".join(name + "\n" for name in held))
    unrouted = sum(1 for n in signal_nets(block) if not n.isSpecial() and n.getWire() is None)
    print(f"hold: {len(held)} nets' wires made special, {unrouted} signal nets without wires to route")
    odb.write_db(db, target)


def free(source, target, name_file, box_file, halo_um):
    base_db, base_block = read(os.environ["ECO_HOLD_BASE"])
    held_list = os.environ["ECO_HELD_LIST"]
    db, block = read(source)
    tech = db.getTech()
    near = near_violations(box_file, halo_um, block.getDbUnitsPerMicron())
    with open(name_file) as listing:
        named = set(listing.read().split())
    with open(held_list) as listing:
        held = listing.read().split()
    still, freed = [], 0
    for name in held:
        net = block.findNet(name)
        if net is None or not net.isSpecial():
            raise RuntimeError(f"held net {name} is not special in {source}")
        boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for sw in net.getSWires() for b in sw.getWires()]
        if name in named or (float(halo_um) >= 0 and any(near(rect) for rect in boxes)):
            unmake_special(net, base_block.findNet(name), tech, block)
            freed += 1
        else:
            still.append(name)
    with open(held_list, "w") as out:
        out.write("".join(name + "\n" for name in still))
    print(f"free: {freed} held nets in or within {halo_um} um of a violation made ordinary again, {len(still)} still held")
    odb.write_db(db, target)


def unblock(source, target, pins):
    """The nets of each instance with a pin that the router found without
    access (DRT-1231), as INSTANCE/PIN: held ones become ordinary, and each
    loses its wire, so that the router routes them afresh."""
    base_db, base_block = read(os.environ["ECO_HOLD_BASE"])
    held_list = os.environ["ECO_HELD_LIST"]
    db, block = read(source)
    tech = db.getTech()
    with open(held_list) as listing:
        held = listing.read().split()
    released = set()
    freed = 0
    for pin in pins.split():
        inst = block.findInst(pin[:pin.rindex("/")])
        if inst is None:
            raise RuntimeError(f"no instance for blocked pin {pin}")
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.isSpecial():
                if net.getName() not in held:
                    raise RuntimeError(f"net {net.getName()} at {pin} is special but not held")
                for swire in list(net.getSWires()):
                    odb.dbSWire_destroy(swire)
                net.clearSpecial()
                copy_guides(base_block.findNet(net.getName()), net, tech)
                released.add(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                freed += 1
    with open(held_list, "w") as out:
        out.write("".join(name + "\n" for name in held if name not in released))
    print(f"unblock: {freed} nets' wires removed, {len(released)} of them held nets made ordinary without wires")
    odb.write_db(db, target)


def splice(base, routed, target, held_list):
    db, block = read(base)
    routed_db, routed_block = read(routed)
    tech = db.getTech()
    with open(held_list) as listing:
        held = set(listing.read().split())
    copied = unconnected = 0
    for net in signal_nets(routed_block):
        name = net.getName()
        target_net = block.findNet(name)
        if target_net is None:
            raise RuntimeError(f"net {name} of the route is not in the base")
        if name in held:
            if not net.isSpecial():
                raise RuntimeError(f"held net {name} is not special after the route")
            if target_net.getWire() is None:
                raise RuntimeError(f"held net {name} has no wire in the base")
            continue
        if net.isSpecial():
            raise RuntimeError(f"net {name} is special but not held")
        if net.getWire() is None:
            # A port that drives nothing has no wire to route
            if len(net.getITerms()) + len(net.getBTerms()) < 2 and target_net.getWire() is None:
                unconnected += 1
                continue
            raise RuntimeError(f"net {name} has no wire after the route")
        copy_wire(net, target_net, tech, block)
        copied += 1
    print(f"splice: {copied} routed nets' wires copied, {len(held)} held nets keep their wires, "
          f"{unconnected} nets with one terminal have none")
    odb.write_db(db, target)


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "hold" and len(sys.argv) == 5:
        hold(*sys.argv[2:])
    elif mode == "free" and len(sys.argv) == 7:
        free(*sys.argv[2:])
    elif mode == "unblock" and len(sys.argv) == 5:
        unblock(*sys.argv[2:])
    elif mode == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    else:
        raise SystemExit("usage: eco_special_route.py hold BASE.odb OUT.odb HELD.txt | "
                         "free IN.odb OUT.odb NAMES.txt BOXES.txt HALO_UM | "
                         "unblock IN.odb OUT.odb PINS | "
                         "splice BASE.odb ROUTED.odb OUT.odb HELD.txt")


main()
