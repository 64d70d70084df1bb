# Mend of routed V1 cuts that stand too close to a cell's own V1 cuts.
#
# The technology LEF gives V1 one spacing, 18 nm, and the detailed router keeps to it. The
# kit's DRC deck also holds the corners of two V1 cuts 23 nm apart where both have an M2
# end-cap (V1.S.2). Some cells carry V1 cuts of their own under an M2 pin strap (the
# ICGx*DC clock gates, the scan flops), and the router may land a VIA12 on the same pin's
# M1 beside such a cut, 4 nm off in x and 18 nm off in y: 18.4 nm corner to corner (flow
# run 14: the CLK pins of two ICGx8DC clock gates).
#
# Every VIA12 of a routed net is held to every V1 cut around it, of cells, of other nets
# and of the supply grid: projections that overlap need 18 nm (V1.S.1), corners 23 nm
# (V1.S.2). A cut that breaks either is moved along its M2 track to the nearest place
# where the cut keeps to both against everything around it, with the corner to the cut
# that it broke at 30 nm or aligned, its M2 enclosure inside the net's own M2, its M1
# enclosure on the same pin's M1 with as much overlap as before and 18 nm clear of any
# other M1. The net's wire is written again with only that cut moved. The stage fails on a
# cut that it cannot move, on a wire that it cannot write again unchanged, and on any
# cut still too close after the moves.
#
# Usage: openroad -python -exit flow/via_mend.py, with MEND_IN, MEND_OUT, MEND_REPORT, and
# optionally MEND_SEARCH_NM (the farthest move, 60 nm) and MEND_DEF (a DEF written when a
# cut moved)
import math
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

PROJECTION_NM = 18     # V1.S.1
CORNER_NM = 23         # V1.S.2
CORNER_TARGET_NM = 30  # the moved cut's corner to the cut that it broke
M1_SPACING_NM = 18
SEARCH_NM = int(os.environ.get('MEND_SEARCH_NM', 60))   # farthest move along the track
BUCKET = 1000          # database units a grid bucket


def fail(message):
    print(f'VIA MEND FAIL: {message}')
    sys.stdout.flush()
    sys.exit(1)


source = os.environ['MEND_IN']
target = os.environ['MEND_OUT']
report_path = os.environ['MEND_REPORT']

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
nm = dbu / 1000.0
if nm != 1.0:
    fail(f'database units are {dbu} a micron; this stage counts in nanometres')
db_tech = block.getDataBase().getTech()
v1 = db_tech.findLayer('V1')
m1 = db_tech.findLayer('M1')
m2 = db_tech.findLayer('M2')
via12 = db_tech.findVia('VIA12')
if None in (v1, m1, m2, via12):
    fail('the technology has no V1, M1, M2 or VIA12')


def via_boxes(tech_via, layer):
    return [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in tech_via.getBoxes()
            if b.getTechLayer() is not None and b.getTechLayer().getName() == layer.getName()]


(VIA_CUT,) = via_boxes(via12, v1)
(VIA_M1,) = via_boxes(via12, m1)
(VIA_M2,) = via_boxes(via12, m2)


def shifted(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def gaps(a, b):
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def cut_conflict(a, b):
    """The deck's V1.S.1 and V1.S.2 between two cuts, as a reason, or None."""
    dx, dy = gaps(a, b)
    if dx > 0 and dy > 0:
        corner = math.hypot(dx, dy)
        return f'corner {corner:.1f} nm' if corner < CORNER_NM else None
    if dx > 0 or dy > 0:
        spacing = max(dx, dy)
        return f'spacing {spacing} nm' if spacing < PROJECTION_NM else None
    if a == b:
        return None
    return 'overlap'


def transformed(inst, box):
    """A master's box placed with the instance: its bounding box and orientation."""
    placed = inst.getBBox()
    x, y = placed.xMin(), placed.yMin()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x0, y0, x1, y1 = box
    orient = inst.getOrient()
    if orient == 'R0':
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == 'MX':
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == 'R180':
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == 'MY':
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    fail(f'instance {inst.getName()} has orientation {orient}')


# Cells' own V1 and M1 shapes, by instance, in die coordinates
master_shapes = {}


def shapes_of(master):
    if master.getName() not in master_shapes:
        cuts, metal = [], []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if layer.getName() == 'V1':
                        cuts.append(rect)
                    elif layer.getName() == 'M1':
                        metal.append((mterm.getName(), rect))
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is None:
                continue
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if layer.getName() == 'V1':
                cuts.append(rect)
            elif layer.getName() == 'M1':
                metal.append((None, rect))
        master_shapes[master.getName()] = (cuts, metal)
    return master_shapes[master.getName()]


cut_grid = defaultdict(list)     # bucket -> [(owner, box)]
m1_grid = defaultdict(list)      # bucket -> [(inst name, pin name or None, box)], and
                                 # [(None, net name, box)] for the M1 of routed VIA12s


def add(grid, box, item):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            grid[(bx, by)].append(item)


def near(grid, box, reach):
    seen = set()
    for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
        for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
            for item in grid.get((bx, by), ()):
                if id(item) not in seen:
                    seen.add(id(item))
                    yield item


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cuts, metal = shapes_of(master)
    for box in cuts:
        rect = transformed(inst, box)
        add(cut_grid, rect, ('cell ' + inst.getName(), rect))
    for pin, box in metal:
        rect = transformed(inst, box)
        add(m1_grid, rect, (inst.getName(), pin, rect))

def supply_cuts(sbox):
    """The V1 cuts of a supply grid's via, in die coordinates."""
    if not sbox.isVia():
        return []
    via = sbox.getTechVia() or sbox.getBlockVia()
    if via is None:
        fail('a supply via has neither a technology nor a block via')
    x, y = sbox.getViaXY()
    return [shifted((b.xMin(), b.yMin(), b.xMax(), b.yMax()), x, y)
            for b in via.getBoxes()
            if b.getTechLayer() is not None and b.getTechLayer().getName() == 'V1']


# Supply grid cuts
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            for rect in supply_cuts(sbox):
                add(cut_grid, rect, ('supply ' + net.getName(), rect))

OPS = {getattr(odb.dbWireDecoder, name): name for name in
       ('PATH', 'JUNCTION', 'SHORT', 'VWIRE', 'POINT', 'POINT_EXT', 'VIA', 'TECH_VIA', 'RECT',
        'ITERM', 'BTERM', 'RULE', 'END_DECODE')}


def decode(wire):
    """The wire as a list of operations, each a tuple that encode() takes back."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = OPS.get(decoder.next())
        if op is None:
            fail(f'unknown wire operation in net {wire.getNet().getName()}')
        if op == 'END_DECODE':
            return ops
        jid = decoder.getJunctionId()
        if op == 'PATH':
            ops.append([op, jid, decoder.getLayer(), decoder.getWireType()])
        elif op in ('JUNCTION', 'SHORT', 'VWIRE'):
            ops.append([op, jid, decoder.getLayer(), decoder.getWireType(), decoder.getJunctionValue()])
        elif op == 'POINT':
            ops.append([op, jid, *decoder.getPoint()])
        elif op == 'POINT_EXT':
            ops.append([op, jid, *decoder.getPoint_ext()])
        elif op == 'TECH_VIA':
            ops.append([op, jid, decoder.getTechVia()])
        elif op == 'VIA':
            ops.append([op, jid, decoder.getVia()])
        elif op == 'RECT':
            # The decoder gives a patch to Python only through reference arguments, so its
            # four offsets are read from the wire's data, where they follow the opcode.
            ops.append([op, jid, *(wire.getData(jid + k) for k in range(4))])
        elif op == 'ITERM':
            ops.append([op, jid, decoder.getITerm()])
        elif op == 'BTERM':
            ops.append([op, jid, decoder.getBTerm()])
        elif op == 'RULE':
            ops.append([op, jid, decoder.getRule()])


def encode(wire, ops):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for op in ops:
        kind, jid = op[0], op[1]
        if kind == 'PATH':
            encoder.newPath(op[2], op[3])
        elif kind == 'JUNCTION':
            encoder.newPath(ids[op[4]], op[3])
        elif kind == 'SHORT':
            encoder.newPathShort(ids[op[4]], op[2], op[3])
        elif kind == 'VWIRE':
            encoder.newPathVirtualWire(ids[op[4]], op[2], op[3])
        elif kind == 'POINT':
            ids[jid] = encoder.addPoint(op[2], op[3])
        elif kind == 'POINT_EXT':
            ids[jid] = encoder.addPoint(op[2], op[3], op[4])
        elif kind == 'TECH_VIA':
            ids[jid] = encoder.addTechVia(op[2])
        elif kind == 'VIA':
            ids[jid] = encoder.addVia(op[2])
        elif kind == 'RECT':
            encoder.addRect(op[2], op[3], op[4], op[5])
        elif kind == 'ITERM':
            encoder.addITerm(op[2])
        elif kind == 'BTERM':
            encoder.addBTerm(op[2])
        elif kind == 'RULE':
            fail(f'net {wire.getNet().getName()} changes its rule inside a path')
    encoder.end()


def comparable(ops):
    """Operations without junction numbers, which a rewrite may renumber."""
    out = []
    for op in ops:
        values = [op[0]]
        for value in op[2:]:
            values.append(value.getName() if hasattr(value, 'getName') else value)
        out.append(tuple(values))
    return out


def m2_cover(ops):
    """The net's M2 shapes: segments, via enclosures and patches."""
    half = m2.getWidth() // 2
    boxes = []
    layer = None
    last = None
    for op in ops:
        kind = op[0]
        if kind in ('PATH', 'JUNCTION', 'SHORT', 'VWIRE'):
            layer = op[2]
            last = None
        elif kind in ('POINT', 'POINT_EXT'):
            point = (op[2], op[3], op[4] if kind == 'POINT_EXT' else half)
            if last is not None and layer.getName() == 'M2':
                (x0, y0, e0), (x1, y1, e1) = last, point
                if y0 == y1:
                    lo, hi = (x0, e0), (x1, e1)
                    if x0 > x1:
                        lo, hi = hi, lo
                    boxes.append((lo[0] - lo[1], y0 - half, hi[0] + hi[1], y0 + half))
                else:
                    lo, hi = (y0, e0), (y1, e1)
                    if y0 > y1:
                        lo, hi = hi, lo
                    boxes.append((x0 - half, lo[0] - lo[1], x0 + half, hi[0] + hi[1]))
            last = point
        elif kind == 'TECH_VIA' and last is not None:
            for box in via_boxes(op[2], m2):
                boxes.append(shifted(box, last[0], last[1]))
            # the path goes on in the via's other layer
            bottom, top = op[2].getBottomLayer(), op[2].getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif kind == 'RECT' and last is not None and layer.getName() == 'M2':
            boxes.append((last[0] + op[2], last[1] + op[3], last[0] + op[4], last[1] + op[5]))
    return boxes


def covered(box, boxes):
    """Whether every unit square of box lies in the union of boxes."""
    for x in range(box[0], box[2]):
        for y in range(box[1], box[3]):
            if not any(b[0] <= x and x + 1 <= b[2] and b[1] <= y and y + 1 <= b[3] for b in boxes):
                return False
    return True


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


# Every VIA12 of a routed net, with its place in the wire's operations
wires = {}
routed_cuts = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    ops = decode(net.getWire())
    wires[net.getName()] = ops
    layer = None
    for index, op in enumerate(ops):
        if op[0] == 'TECH_VIA' and op[2].getName() == 'VIA12':
            point = ops[index - 1]
            if point[0] not in ('POINT', 'POINT_EXT'):
                fail(f'a VIA12 of net {net.getName()} does not follow a point')
            cut = shifted(VIA_CUT, point[2], point[3])
            item = ('net ' + net.getName(), cut)
            add(cut_grid, cut, item)
            routed_cuts.append((net.getName(), index, point[2], point[3], item))
            enclosure = shifted(VIA_M1, point[2], point[3])
            add(m1_grid, enclosure, (None, net.getName(), enclosure))
print(f'VIA12 cuts of routed nets: {len(routed_cuts)}')


def conflicts(cut, own):
    found = []
    for item in near(cut_grid, cut, CORNER_TARGET_NM):
        if item is own:
            continue
        reason = cut_conflict(cut, item[1])
        if reason:
            found.append((item, reason))
    return found


def pin_m1(net, cut):
    """M1 shapes of the pins of this net under and around the cut."""
    names = {(it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()}
    return [item for item in near(m1_grid, cut, 200) if (item[0], item[1]) in names]


def m1_clear(net, box):
    names = {(it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()}
    for inst, pin, rect in near(m1_grid, box, 100):
        if (inst, pin) in names or (inst is None and pin == net.getName()):
            continue
        dx, dy = gaps(box, rect)
        if dx < 0 and dy < 0:
            return False
        if math.hypot(max(dx, 0), max(dy, 0)) < M1_SPACING_NM:
            return False
    return True


lines = []
broken = [(c, conflicts(c[4][1], c[4])) for c in routed_cuts]
broken = [(c, f) for c, f in broken if f]
print(f'VIA12 cuts too close to another V1 cut: {len(broken)}')
moves = defaultdict(dict)   # net -> {op index: (x, y)}
for (name, index, x, y, item), found in broken:
    net = block.findNet(name)
    ops = wires[name]
    others = [other for other, _ in found]
    described = '; '.join(f'{other[0]} {reason}' for other, reason in found)
    m2_boxes = m2_cover(ops)
    pins = pin_m1(net, item[1])
    if not pins:
        fail(f'net {name}: the VIA12 at ({x}, {y}) lands on no M1 pin shape of the net')
    before = sum(overlap(shifted(VIA_M1, x, y), rect) for _, _, rect in pins)
    choices = []
    for step in range(1, SEARCH_NM + 1):
        for shift in (step, -step):
            nx = x + shift
            cut = shifted(VIA_CUT, nx, y)
            if conflicts(cut, item):
                continue
            # the cut that it broke: fully aligned with it across the track, or the
            # corners at the target
            far = True
            for other in others:
                dx, dy = gaps(cut, other[1])
                aligned = (cut[0], cut[2]) == (other[1][0], other[1][2]) or \
                          (cut[1], cut[3]) == (other[1][1], other[1][3])
                if not aligned and math.hypot(max(dx, 0), max(dy, 0)) < CORNER_TARGET_NM:
                    far = False
            if not far:
                continue
            if not covered(shifted(VIA_M2, nx, y), m2_boxes):
                continue
            if sum(overlap(shifted(VIA_M1, nx, y), rect) for _, _, rect in pins) < before:
                continue
            if not m1_clear(net, shifted(VIA_M1, nx, y)):
                continue
            choices.append(shift)
        if choices:
            break
    if not choices:
        fail(f'net {name}: no place within {SEARCH_NM} nm along M2 for the VIA12 at ({x}, {y}) '
             f'({described})')
    shift = choices[0]
    moves[name][index - 1] = (x + shift, y)
    item_new = ('net ' + name, shifted(VIA_CUT, x + shift, y))
    lines.append(f'{name} VIA12 ({x / 1000:.3f}, {y / 1000:.3f}) um moved {shift:+d} nm in x: {described}')

# Write the wires again: first each net unchanged, which must give the same operations,
# then with the moved points.
for name, changes in moves.items():
    net = block.findNet(name)
    ops = wires[name]
    encode(net.getWire(), ops)
    if comparable(decode(net.getWire())) != comparable(ops):
        fail(f'net {name}: its wire does not come back unchanged from a rewrite')
    new_ops = [list(op) for op in ops]
    for index, (nx, ny) in changes.items():
        new_ops[index][2], new_ops[index][3] = nx, ny
    encode(net.getWire(), new_ops)
    if comparable(decode(net.getWire())) != comparable(new_ops):
        fail(f'net {name}: its moved wire does not read back as written')

# Every VIA12 again, on the written wires
remaining = 0
if moves:
    cut_grid = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for box in shapes_of(inst.getMaster())[0]:
            rect = transformed(inst, box)
            add(cut_grid, rect, ('cell ' + inst.getName(), rect))
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    for rect in supply_cuts(sbox):
                        add(cut_grid, rect, ('supply ' + net.getName(), rect))
    routed_cuts = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        ops = decode(net.getWire())
        for index, op in enumerate(ops):
            if op[0] == 'TECH_VIA' and op[2].getName() == 'VIA12':
                cut = shifted(VIA_CUT, ops[index - 1][2], ops[index - 1][3])
                item = ('net ' + net.getName(), cut)
                add(cut_grid, cut, item)
                routed_cuts.append(item)
    for item in routed_cuts:
        for other, reason in conflicts(item[1], item):
            remaining += 1
            lines.append(f'still too close: {item[0]} at {item[1]} and {other[0]}: {reason}')

summary = f'VIA12 cuts moved: {len(lines) - remaining}; still too close after the moves: {remaining}'
with open(report_path, 'w') as channel:
    channel.write('\n'.join(lines + [summary]) + '\n')
print('\n'.join(lines))
print(summary)
if remaining:
    fail(f'{remaining} VIA12 cuts are still too close to another V1 cut')
# A round of the refresh revision mends its database in place, and its DEF with it.
if moves or os.path.abspath(target) != os.path.abspath(source):
    design.writeDb(target)
if moves and os.environ.get('MEND_DEF'):
    design.writeDef(os.environ['MEND_DEF'])
print('VIA MEND DONE')
