# Shared helpers of the ECO route's wire scripts (flow/eco_hold_wires.py,
# flow/eco_special_route.py), run under openroad -python.
import odb

D = odb.dbWireDecoder


def decode(wire):
    """A wire's opcodes as lists: PATH layer type, RULE rule, POINT x y,
    POINT_EXT x y ext, TECH_VIA via, VIA via, RECT dx0 dy0 dx1 dy1."""
    decoder = D()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        if op == D.PATH:
            ops.append(["PATH", decoder.getLayer(), decoder.getWireType()])
        elif op == D.RULE:
            ops.append(["RULE", decoder.getRule()])
        elif op == D.POINT:
            ops.append(["POINT"] + list(decoder.getPoint()))
        elif op == D.POINT_EXT:
            ops.append(["POINT_EXT"] + list(decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            ops.append(["TECH_VIA", decoder.getTechVia()])
        elif op == D.VIA:
            ops.append(["VIA", decoder.getVia()])
        elif op == D.RECT:
            # The decoder's getRect returns through reference arguments,
            # which the Python binding cannot pass: read the four offsets
            # from the wire's data at the opcode's index
            index = decoder.getJunctionId()
            ops.append(["RECT"] + [wire.getData(index + k) for k in range(4)])
        else:
            # Junctions, shorts, virtual wires, terminals and colours do not
            # occur in this flow's routed wires; any of them stops the script
            raise RuntimeError(f"net {wire.getNet().getName()}: opcode {op} is not handled")


def encode(wire, ops, wire_type=None):
    """Writes the opcodes into the wire; wire_type, where given, replaces
    each path's type."""
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    i = 0
    while i < len(ops):
        op = ops[i]
        kind = op[0]
        if kind == "PATH":
            path_type = wire_type or op[2]
            if i + 1 < len(ops) and ops[i + 1][0] == "RULE":
                encoder.newPath(op[1], path_type, ops[i + 1][1])
                i += 2
                continue
            encoder.newPath(op[1], path_type)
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


def near_violations(box_file, halo_um, dbu):
    """A test of whether a rectangle (database units) lies within halo_um of
    a box of box_file (x0 y0 x1 y1 in um, one a line)."""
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

    return near
