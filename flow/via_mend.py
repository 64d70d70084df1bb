# Mend of routed VIA12s: V1 cuts that stand too close to a cell's own V1 cuts, and M1
# landing pads that break the deck's M1 spacing.
#
# The technology LEF gives V1 one spacing, 18 nm, and the detailed router keeps to it. The
# kit's DRC deck also holds the corners of two V1 cuts 23 nm apart where both have an M2
# end-cap (V1.S.2). Some cells carry V1 cuts of their own under an M2 pin strap (the
# ICGx*DC clock gates, the scan flops), and the router may land a VIA12 on the same pin's
# M1 beside such a cut, 4 nm off in x and 18 nm off in y: 18.4 nm corner to corner (flow
# run 14: the CLK pins of two ICGx8DC clock gates).
#
# The router also keeps M1 only to the LEF's spacing, while the deck holds short M1 edges
# further apart: 31 nm where both edges are 24 nm or shorter (M1.S.4-5), 27 nm where both
# are 24 to 36 nm (M1.S.3), within one polygon too. A VIA12's M1 pad (18 x 22 nm) that
# lands half off a pin's 18 nm bar leaves an 11 nm stub, whose corner stood 30.2 nm from
# a corner of the same pin (flow run 21: an AO31x2, seen by the whole-die DRC only).
#
# Every VIA12 of a routed net is held to every V1 cut around it, of cells, of other nets
# and of the supply grid: projections that overlap need 18 nm (V1.S.1), corners 23 nm
# (V1.S.2). Then the die's M1 is drawn as the GDS will have it (the kit's cell layouts,
# the supply grid's M1 and the routed pads) and the deck's M1.S.1, M1.S.3 and M1.S.4-5
# are run, with KLayout, on every M1 polygon within 31 nm of a pad that sticks out of the
# cells' M1; a marker that touches a pad marks its VIA12. M1.S.2 and M1.S.6 are not kept
# here: the kit's cells break them by the thousand, and sign-off does not judge them.
#
# A cut that breaks a rule is moved along its M2 track to the nearest place where the cut
# keeps to both V1 rules against everything around it, with the corner to the cut that
# it broke at 30 nm or aligned, its M2 enclosure inside the net's own M2, its M1
# enclosure on the same pin's M1 with as much overlap as before and 18 nm clear of any
# other M1, and where its pad touches no marker of the three M1 rules. The net's wire is
# written again with only that cut moved. The stage fails on a cut that it cannot move,
# on a wire that it cannot write again unchanged, on a marker of the three M1 rules that
# touches no pad, and on any cut or marker still there after the moves.
#
# Usage: openroad -python -exit flow/via_mend.py, with MEND_IN, MEND_OUT, MEND_REPORT,
# MEND_CELL_GDS (the kit's cell layouts that the GDS is merged from, by spaces), and
# optionally MEND_SEARCH_NM (the farthest move, 60 nm) and MEND_DEF (a DEF written when a
# cut moved)
import math
import os
import sys
from collections import defaultdict

import klayout.db as kdb   # KLayout's module, which OpenROAD's Python reaches
import odb
from openroad import Design, Tech

PROJECTION_NM = 18     # V1.S.1
CORNER_NM = 23         # V1.S.2
CORNER_TARGET_NM = 30  # the moved cut's corner to the cut that it broke
M1_SPACING_NM = 18
M1_REACH_NM = 31       # the farthest of the three M1 rules
M1_WINDOW_NM = 500     # the M1 drawn around a pad for a local check
M1_GDS_LAYER = (19, 0)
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


m1_grid = defaultdict(list)      # bucket -> [(inst name, pin name or None, box)] of cells


def add(grid, box, item):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            grid[(bx, by)].append(item)


def remove(grid, box, item):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            grid[(bx, by)] = [other for other in grid[(bx, by)] if other is not item]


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
    for pin, box in shapes_of(master)[1]:
        rect = transformed(inst, box)
        add(m1_grid, rect, (inst.getName(), pin, rect))


def supply_shapes(sbox, layer):
    """The shapes on layer of a supply grid's wire or via, in die coordinates."""
    if not sbox.isVia():
        if sbox.getTechLayer().getName() != layer:
            return []
        return [(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
    via = sbox.getTechVia() or sbox.getBlockVia()
    if via is None:
        fail('a supply via has neither a technology nor a block via')
    x, y = sbox.getViaXY()
    return [shifted((b.xMin(), b.yMin(), b.xMax(), b.yMax()), x, y)
            for b in via.getBoxes()
            if b.getTechLayer() is not None and b.getTechLayer().getName() == layer]


def fixed_cuts():
    """A grid of the V1 cuts of the cells and of the supply grid: bucket -> [(owner, box)]."""
    grid = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for box in shapes_of(inst.getMaster())[0]:
            rect = transformed(inst, box)
            add(grid, rect, ('cell ' + inst.getName(), rect))
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    for rect in supply_shapes(sbox, 'V1'):
                        add(grid, rect, ('supply ' + net.getName(), rect))
    return grid


cut_grid = fixed_cuts()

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


def routed_vias(ops_by_net):
    """Every VIA12 of the routed nets: (net, index of the via in its operations, x, y)."""
    found = []
    for name, ops in ops_by_net.items():
        for index, op in enumerate(ops):
            if op[0] == 'TECH_VIA' and op[2].getName() == 'VIA12':
                point = ops[index - 1]
                if point[0] not in ('POINT', 'POINT_EXT'):
                    fail(f'a VIA12 of net {name} does not follow a point')
                found.append((name, index, point[2], point[3]))
    return found


def routed_wires():
    return {net.getName(): decode(net.getWire()) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None}


def draw_vias(ops_by_net):
    """Every VIA12 of the wires, its cut added to cut_grid: [(net, op index, x, y, cut
    item)], and its M1 pad, {(net, op index): [net, op index, box]} and their grid."""
    routed, pads, pad_grid = [], {}, defaultdict(list)
    for name, index, x, y in routed_vias(ops_by_net):
        cut = shifted(VIA_CUT, x, y)
        item = ('net ' + name, cut)
        add(cut_grid, cut, item)
        routed.append((name, index, x, y, item))
        pad = [name, index, shifted(VIA_M1, x, y)]
        pads[(name, index)] = pad
        add(pad_grid, pad[2], pad)
    return routed, pads, pad_grid


# Every VIA12 of a routed net, with its place in the wire's operations
wires = routed_wires()
routed_cuts, pads, pad_grid = draw_vias(wires)
print(f'VIA12 cuts of routed nets: {len(routed_cuts)}')

# The die's M1 as the GDS will have it: the kit's cell layouts placed as the instances
# are, and the supply grid's M1. Macros have no layout in the GDS and none here.
cell_gds = os.environ.get('MEND_CELL_GDS', '').split()
if not cell_gds:
    fail('MEND_CELL_GDS names no cell layout')
layout = kdb.Layout()
for path in cell_gds:
    if not os.path.isfile(path):
        fail(f'cell layout {path} is missing')
    layout.read(path)
scale = round(0.001 / layout.dbu)   # layout units a nanometre
if abs(scale * layout.dbu - 0.001) > 1e-12:
    fail(f'the cell layouts\' unit {layout.dbu} um is not a whole fraction of a nanometre')
cell_m1 = layout.find_layer(*M1_GDS_LAYER)
if cell_m1 is None:
    fail(f'the cell layouts have no layer {M1_GDS_LAYER}')
supply_m1 = layout.layer()
die_m1 = layout.create_cell('VIA_MEND_M1')
PLACEMENT = {'R0': (0, False, 0, 0), 'MX': (0, True, 0, 1), 'R180': (2, False, 1, 1), 'MY': (2, True, 1, 0)}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell = layout.cell(master.getName())
    if cell is None:
        fail(f'instance {inst.getName()}: the cell layouts have no {master.getName()}')
    if inst.getOrient() not in PLACEMENT:
        fail(f'instance {inst.getName()} has orientation {inst.getOrient()}')
    rotation, mirror, right, top = PLACEMENT[inst.getOrient()]
    placed = inst.getBBox()
    x = placed.xMin() + right * master.getWidth()
    y = placed.yMin() + top * master.getHeight()
    die_m1.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(rotation, mirror, x * scale, y * scale)))


def layout_box(box):
    return kdb.Box(box[0] * scale, box[1] * scale, box[2] * scale, box[3] * scale)


for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            for rect in supply_shapes(sbox, 'M1'):
                die_m1.shapes(supply_m1).insert(layout_box(rect))


def m1_markers(merged):
    """The deck's M1.S.1, M1.S.3 and M1.S.4-5 on merged M1 polygons, as in its lines:
    m1.space(D).polygons.not_interacting(m1.edges.with_length(...))."""
    edges = merged.edges()
    long36 = edges.with_length(36 * scale, None, False)
    return {
        'M1.S.1': merged.space_check(18 * scale).polygons()
                  .not_interacting(edges.with_length(0, 36 * scale, False)),
        'M1.S.3': merged.space_check(27 * scale).polygons()
                  .not_interacting(edges.with_length(0, 24 * scale, False)).not_interacting(long36),
        'M1.S.4-5': merged.space_check(31 * scale).polygons()
                    .not_interacting(edges.with_length(24 * scale, None, False)),
    }


def in_nm(box):
    return (box.left // scale, box.bottom // scale, -(-box.right // scale), -(-box.top // scale))


def m1_pad_markers(pad_box, own):
    """The rules that a marker touching pad_box breaks, with the pad own drawn at pad_box.

    Whole polygons within M1_WINDOW_NM of the pad are drawn; any edge whose length the
    window could cut is longer than 36 nm where it comes within reach of the pad."""
    window = layout_box((pad_box[0] - M1_WINDOW_NM, pad_box[1] - M1_WINDOW_NM,
                         pad_box[2] + M1_WINDOW_NM, pad_box[3] + M1_WINDOW_NM))
    region = kdb.Region(die_m1.begin_shapes_rec_touching(cell_m1, window))
    region.insert(kdb.Region(die_m1.begin_shapes_rec_touching(supply_m1, window)))
    for pad in near(pad_grid, pad_box, M1_WINDOW_NM):
        if pad is not own:
            region.insert(layout_box(pad[2]))
    here = kdb.Region(layout_box(pad_box))
    region.insert(here)
    merged = region.merged()
    nearby = merged.interacting(here.sized(M1_REACH_NM * scale))
    return sorted(rule for rule, markers in m1_markers(nearby).items() if not markers.interacting(here).is_empty())


def m1_die_markers():
    """Markers of the three rules near pads that stick out of the cells' M1, each with the
    pads that it touches."""
    pad_region = kdb.Region()
    for pad in pads.values():
        pad_region.insert(layout_box(pad[2]))
    cells = kdb.Region(die_m1.begin_shapes_rec(cell_m1))
    supply = kdb.Region(die_m1.begin_shapes_rec(supply_m1))
    sticking = pad_region.interacting(pad_region - cells)
    merged = (cells + supply + pad_region).merged()
    nearby = merged.interacting(sticking.sized(M1_REACH_NM * scale))
    found = []
    for rule, markers in m1_markers(nearby).items():
        for marker in markers.each():
            box = in_nm(marker.bbox())
            shape = kdb.Region(marker)
            touched = [pad for pad in near(pad_grid, box, 1)
                       if not shape.interacting(kdb.Region(layout_box(pad[2]))).is_empty()]
            found.append((rule, box, touched))
    return sticking.count(), found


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
    others = [rect for inst, pin, rect in near(m1_grid, box, 100) if (inst, pin) not in names]
    others += [pad[2] for pad in near(pad_grid, box, 100) if pad[0] != net.getName()]
    for rect in others:
        dx, dy = gaps(box, rect)
        if dx < 0 and dy < 0:
            return False
        if math.hypot(max(dx, 0), max(dy, 0)) < M1_SPACING_NM:
            return False
    return True

def place_for(name, index, x, y, item, others):
    """The shift along M2 that the VIA12 at (x, y) of net name is moved by, or None.

    others: the cuts that it broke, which the moved cut must clear to CORNER_TARGET_NM or
    align with."""
    net = block.findNet(name)
    m2_boxes = m2_cover(wires[name])
    pins = pin_m1(net, item[1])
    if not pins:
        fail(f'net {name}: the VIA12 at ({x}, {y}) lands on no M1 pin shape of the net')
    before = sum(overlap(shifted(VIA_M1, x, y), rect) for _, _, rect in pins)
    for step in range(1, SEARCH_NM + 1):
        choices = []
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
            if m1_pad_markers(shifted(VIA_M1, nx, y), pads[(name, index)]):
                continue
            choices.append(shift)
        if choices:
            return choices[0]
    return None


lines = []
moves = defaultdict(dict)   # net -> {op index of the via's point: (x, y)}
place = {(c[0], c[1]): c for c in routed_cuts}


def move(name, index, shift, reason):
    _, _, x, y, item = place[(name, index)]
    moves[name][index - 1] = (x + shift, y)
    cut = shifted(VIA_CUT, x + shift, y)
    # the cut and its pad at their new place, for the cuts that are placed after it
    item_new = (item[0], cut)
    remove(cut_grid, item[1], item)
    add(cut_grid, cut, item_new)
    place[(name, index)] = (name, index, x + shift, y, item_new)
    pad = pads[(name, index)]
    remove(pad_grid, pad[2], pad)
    pad[2] = shifted(VIA_M1, x + shift, y)
    add(pad_grid, pad[2], pad)
    lines.append(f'{name} VIA12 ({x / 1000:.3f}, {y / 1000:.3f}) um moved {shift:+d} nm in x: {reason}')


# V1: cuts too close to another V1 cut
broken = [(c, conflicts(c[4][1], c[4])) for c in routed_cuts]
broken = [(c, f) for c, f in broken if f]
print(f'VIA12 cuts too close to another V1 cut: {len(broken)}')
for (name, index, x, y, item), found in broken:
    others = [other for other, _ in found]
    described = '; '.join(f'{other[0]} {reason}' for other, reason in found)
    shift = place_for(name, index, x, y, item, others)
    if shift is None:
        fail(f'net {name}: no place within {SEARCH_NM} nm along M2 for the VIA12 at ({x}, {y}) '
             f'({described})')
    move(name, index, shift, described)

# M1: pads that touch a marker of the three rules
sticking, found = m1_die_markers()
print(f'VIA12 pads that stick out of the cells\' M1: {sticking}; markers of '
      f'M1.S.1, M1.S.3 and M1.S.4-5 there: {len(found)}')
for rule, box, touched in found:
    if not touched:
        fail(f'a {rule} marker at {box} nm touches no VIA12 pad')
for rule, box, touched in found:
    for pad in touched:
        name, index = pad[0], pad[1]
        _, _, x, y, item = place[(name, index)]
        rules = m1_pad_markers(pad[2], pad)
        if not rules:
            continue   # cleared by an earlier move
        shift = place_for(name, index, x, y, item, [])
        if shift is None:
            fail(f'net {name}: no place within {SEARCH_NM} nm along M2 for the VIA12 at ({x}, {y}) '
                 f'(its M1 pad touches a {", ".join(rules)} marker at {box} nm)')
        move(name, index, shift, f'its M1 pad touched a {", ".join(rules)} marker at {box} nm')
moved = len(lines)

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
    cut_grid = fixed_cuts()
    routed_cuts, pads, pad_grid = draw_vias(routed_wires())
    for *_, item in routed_cuts:
        for other, reason in conflicts(item[1], item):
            remaining += 1
            lines.append(f'still too close: {item[0]} at {item[1]} and {other[0]}: {reason}')
    _, found = m1_die_markers()
    for rule, box, touched in found:
        remaining += 1
        lines.append(f'still a {rule} marker at {box} nm, at the pads of '
                     f'{", ".join(pad[0] for pad in touched) or "no net"}')

summary = f'VIA12 cuts moved: {moved}; cuts too close or M1 markers still there after the moves: {remaining}'
with open(report_path, 'w') as channel:
    channel.write('\n'.join(lines + [summary]) + '\n')
print('\n'.join(lines))
print(summary)
if remaining:
    fail(f'{remaining} VIA12 cuts too close or M1 markers are still there after the moves')
# A round of the refresh revision mends its database in place, and its DEF with it.
if moves or os.path.abspath(target) != os.path.abspath(source):
    design.writeDb(target)
if moves and os.environ.get('MEND_DEF'):
    design.writeDef(os.environ['MEND_DEF'])
print('VIA MEND DONE')
