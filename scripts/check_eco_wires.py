import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import odb

SHOWN = 5
TWIN = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
SUPPLY = ("POWER", "GROUND")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def signal_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() not in SUPPLY}


def load(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenROAD database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not list(block.getInsts()):
        fail(f"{path} holds no placed design")
    nets = signal_nets(block)
    routed = sum(net.getWire() is not None for net in nets.values())
    if not routed:
        fail(f"{path} holds no wires on its {len(nets)} signal nets")
    print(f"database {path}: {len(nets)} signal nets, {routed} with wires")
    return block, nets


# FOOTPRINTS
# A master's footprint is its base name, size, pin shapes and obstructions on routing and cut layers. The LVT and
# SLVT twins of an ASAP7 cell differ from the RVT one only in the threshold-voltage implant layer of their
# obstructions, so a swap to a twin keeps the footprint. A twin whose pins differed would count as resized.
def layer_name(box):
    via = box.getTechVia() if box.isVia() else None
    return via.getName() if via else box.getTechLayer().getName()


def routing_layer(box):
    return box.isVia() or box.getTechLayer().getType() in ("ROUTING", "CUT")


def footprint(master, known):
    name = master.getName()
    if name not in known:
        match = TWIN.match(name)
        pins = frozenset((mterm.getName(), layer_name(box), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mterm in master.getMTerms() for mpin in mterm.getMPins()
                         for box in mpin.getGeometry())
        blocked = frozenset((layer_name(box), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                            for box in master.getObstructions() if routing_layer(box))
        known[name] = (match.group(1) if match else name, master.getWidth(), master.getHeight(), pins, blocked)
    return known[name]


def instances(block, known):
    return {inst.getName(): (footprint(inst.getMaster(), known), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getMaster().getName())
            for inst in block.getInsts()}


def pins(net):
    return frozenset([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                     + [("", bterm.getName()) for bterm in net.getBTerms()])


# CLOCK NETS
# Every net marked CLOCK in either database, and every net that a buffer, inverter or clock gate drives from a
# clock net. The second rule catches a tree net that has lost its mark.
def clock_nets(block, nets):
    marked = {name for name, net in nets.items() if net.getSigType() == "CLOCK"}
    found = set(marked)
    waiting = list(marked)
    while waiting:
        for iterm in nets[waiting.pop()].getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not CLOCK_CELL.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                driven = output.getNet()
                if output.isOutputSignal() and driven and driven.getName() in nets \
                        and driven.getName() not in found:
                    found.add(driven.getName())
                    waiting.append(driven.getName())
    return marked, found


# WIRE SHAPES
# The decoded shapes are compared, not the encoding, because an encoding can be written again in another order
# with the same shapes. Segments and vias come from odb's path iterator, which leaves out the router's patches.
# Those are read from the wire's data: four offsets from the point that opens their path.
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return frozenset()
    shapes = set()
    points = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        points[path.junction_id] = (path.point.x(), path.point.y())
        while paths.getNextShape(step):
            shape = step.shape
            points[step.junction_id] = (step.point.x(), step.point.y())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    raise ValueError(f"via without a definition at entry {step.junction_id}")
                x, y = shape.getViaXY()
                shapes.add(("via", via.getName(), via.getBottomLayer().getName(), via.getTopLayer().getName(), x, y))
            elif shape.getTechLayer() is not None:
                shapes.add(("segment", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                            shape.yMax()))
            else:
                raise ValueError(f"segment without a layer at entry {step.junction_id}")

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.POINT, decoder.POINT_EXT):
            last = decoder.getJunctionId()
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            last = decoder.getJunctionValue()
        elif opcode == decoder.RECT:
            entry = decoder.getJunctionId()
            if last not in points or decoder.getLayer() is None:
                raise ValueError(f"patch at entry {entry} has no point or layer before it")
            x, y = points[last]
            dx1, dy1, dx2, dy2 = (wire.getData(entry + offset) for offset in range(4))
            shapes.add(("patch", decoder.getLayer().getName(), x + min(dx1, dx2), y + min(dy1, dy2),
                        x + max(dx1, dx2), y + max(dy1, dy2)))
    return frozenset(shapes)


def first_difference(before, after):
    removed = sorted(before - after)
    added = sorted(after - before)
    text = f"{len(before)} shapes before, {len(after)} after, {len(removed)} gone, {len(added)} new"
    if removed:
        text += f", first gone {removed[0]}"
    if added:
        text += f", first new {added[0]}"
    return text


parser = argparse.ArgumentParser()
parser.add_argument("database", help="the ECO's database")
parser.add_argument("--start", required=True, help="the database that the ECO started from")
args = parser.parse_args()
began = time.monotonic()
start, before_nets = load(args.start)
block, after_nets = load(args.database)

# TOUCHED NETS
# A net is touched when its pins changed, or when an instance on it moved, turned or took another footprint.
masters = {}
before_insts = instances(start, masters)
after_insts = instances(block, masters)
swapped = sum(after_insts[name][3] != state[3] and after_insts[name][:3] == state[:3]
              for name, state in before_insts.items()
              if name in after_insts and any(iterm.getNet() and iterm.getNet().getName() in after_nets
                                             for iterm in block.findInst(name).getITerms()))
common = sorted(set(before_nets) & set(after_nets))
untouched = []
for name in common:
    net_pins = pins(before_nets[name])
    if net_pins == pins(after_nets[name]) and all(before_insts[inst][:3] == after_insts.get(inst, (None,))[:3]
                                                   for inst, _ in net_pins if inst):
        untouched.append(name)
print(f"signal nets in both databases {len(common)}, only in the start database "
      f"{len(set(before_nets) - set(after_nets))}, only in the ECO's {len(set(after_nets) - set(before_nets))}")
print(f"touched nets {len(common) - len(untouched)}, untouched nets {len(untouched)}; "
      f"cells on signal nets swapped to a threshold-voltage twin in place {swapped}")

marked_before, clocks_before = clock_nets(start, before_nets)
marked_after, clocks_after = clock_nets(block, after_nets)
clocks = clocks_before | clocks_after
untouched_clocks = [name for name in untouched if name in clocks]
print(f"clock nets {len(clocks)} (marked CLOCK {len(marked_before)} in the start database and {len(marked_after)} "
      f"in the ECO's, {len(clocks - marked_before - marked_after)} more through buffers, inverters and clock gates), "
      f"untouched clock nets {len(untouched_clocks)}")

# DISPLACED NETS
# A cell that the ECO added, moved or resized can stand under the wires of nets that it is not on, and its pins may
# then be out of reach until some of those wires move. Such a net is displaced: it may take new wires, and it is
# listed when it does. A pin of an unchanged cell that the ECO moved to another net is such a place too: the new net
# may reach it only by another access than the old one's. A net is displaced when one of its old shapes on M1 to M3,
# or a via between them, lies within 2 um of a signal pin of such a cell or of such a pin.
REACH = 2000
ROW = 1000
pin_boxes = {}


def net_name(iterm):
    return iterm.getNet().getName() if iterm.getNet() is not None else None


for name, state in after_insts.items():
    changed_cell = not (name in before_insts and before_insts[name][:3] == state[:3])
    old_inst = None if changed_cell else start.findInst(name)
    for iterm in block.findInst(name).getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        if not changed_cell and net_name(old_inst.findITerm(iterm.getMTerm().getName())) == net_name(iterm):
            continue
        box = iterm.getBBox()
        near = (box.xMin() - REACH, box.yMin() - REACH, box.xMax() + REACH, box.yMax() + REACH)
        for row in range(near[1] // ROW, near[3] // ROW + 1):
            pin_boxes.setdefault(row, []).append(near)


def near_pin(shape):
    if shape[0] == "via":
        if shape[2] not in ("M1", "M2"):
            return False
        x1, y1, x2, y2 = shape[4], shape[5], shape[4], shape[5]
    elif shape[1] in ("M1", "M2", "M3"):
        x1, y1, x2, y2 = shape[2:6]
    else:
        return False
    return any(a <= x2 and x1 <= c and b <= y2 and y1 <= d
               for row in range(y1 // ROW, y2 // ROW + 1) for a, b, c, d in pin_boxes.get(row, ()))


# WIRES
changed = []
displaced = []
displaced_changed = []
compared = 0
unrouted = 0
kinds = Counter()
differ = Counter()
for name in untouched:
    try:
        before = wire_shapes(before_nets[name])
        after = wire_shapes(after_nets[name])
    except Exception as error:
        fail(f"net {name} cannot be read: {error}")
    if not before and not after:
        unrouted += 1
        continue
    compared += 1
    kinds.update(shape[0] for shape in before)
    if pin_boxes and any(near_pin(shape) for shape in before):
        displaced.append(name)
        if before != after:
            displaced_changed.append((name, first_difference(before, after)))
        continue
    if before != after:
        changed.append((name, first_difference(before, after)))
        differ.update({shape[0] for shape in before ^ after})
changed_clocks = [name for name, _ in changed if name in clocks]
print(f"untouched nets compared {compared} ({kinds['segment']} segments, {kinds['via']} vias, {kinds['patch']} "
      f"patches in the start database), without wires in both databases {unrouted}")
print(f"displaced nets {len(displaced)} ({sum(name in clocks for name in displaced)} clock nets), of which "
      f"{len(displaced_changed)} changed their wires "
      f"({sum(name in clocks for name, _ in displaced_changed)} clock nets)")
for name, text in displaced_changed:
    print(f"changed displaced {'clock ' if name in clocks else ''}net {name}: {text}")
print(f"changed nets {len(changed)} (differing in segments {differ['segment']}, in vias {differ['via']}, "
      f"in patches {differ['patch']}), changed clock nets {len(changed_clocks)}")
for name, text in changed[:SHOWN]:
    print(f"changed net {name}: {text}")
shown = {name for name, _ in changed[:SHOWN]}
for name, text in [item for item in changed if item[0] in clocks and item[0] not in shown][:SHOWN]:
    print(f"changed clock net {name}: {text}")
print(f"run time {time.monotonic() - began:.0f} s")

verdict = "FAIL" if changed else "PASS"
print(f"{verdict}  {len(changed)} of {len(untouched) - len(displaced)} untouched nets changed their wires "
      f"({len(changed_clocks)} of {len(set(untouched_clocks) - set(displaced))} clock nets); "
      f"{len(displaced_changed)} of {len(displaced)} displaced nets changed")
sys.exit(1 if changed else 0)
