import argparse
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("start")
parser.add_argument("out")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def logic_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
            and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]


def area(master, units):
    return master.getWidth() * master.getHeight() / units


# HOLD BUFFERS
# Unconnected buffers named as hold repair names them, until hold buffers are 11% of the logic area.
db, block = load(args.database)
units = block.getDbUnitsPerMicron() ** 2
buffer = db.findMaster("BUFx2_ASAP7_75t_R")
cells = logic_cells(block)
total = sum(area(inst.getMaster(), units) for inst in cells)
held = sum(area(inst.getMaster(), units) for inst in cells
           if inst.getName().rsplit("/", 1)[-1].startswith("hold"))
count = int((0.11 * total - held) / (0.89 * area(buffer, units))) + 1
for number in range(count):
    odb.dbInst.create(block, buffer, f"bad/hold{number + 1}")
odb.write_db(db, str(out / "eco_hold.odb"))
print(f"eco_hold.odb: {count} buffers named bad/hold1 to bad/hold{count}")

# MOVED CELLS
# Every 29th logic cell of the start database shifts by one site, about 3.3% of its placed instances.
_, start = load(args.start)
names = [inst.getName() for inst in logic_cells(start)][::29]
db, block = load(args.database)
site = block.getRows()[0].getSite().getWidth()
shifted = 0
for name in names:
    inst = block.findInst(name)
    if inst:
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
        shifted += 1
odb.write_db(db, str(out / "eco_moved.odb"))
print(f"eco_moved.odb: {shifted} cells shifted by one site")

# MACRO
# One macro moves one site to the right.
db, block = load(args.database)
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
x, y = macro.getLocation()
macro.setLocation(x + site, y)
macro.setPlacementStatus(status)
odb.write_db(db, str(out / "eco_macro.odb"))
print(f"eco_macro.odb: {macro.getName()} shifted by one site")

# MOVED SEGMENT
# One segment of one net that the ECO left alone moves by one track, across its direction. The net is the first one,
# in name order, whose pins and instances are as in the start database and whose wire holds only plain paths, points,
# tech vias and patches, so that it can be written again entry by entry. Every other entry is copied unchanged.
PATH, POINT, TECH_VIA, RECT, END = 0, 4, 7, 8, 12


def entries(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    while True:
        opcode = decoder.next()
        if opcode == END:
            return found
        if opcode == PATH:
            found.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == POINT:
            found.append(("point", *decoder.getPoint()))
        elif opcode == TECH_VIA:
            found.append(("via", decoder.getTechVia()))
        elif opcode == RECT:
            entry = decoder.getJunctionId()
            found.append(("rect", *(wire.getData(entry + offset) for offset in range(4))))
        else:
            return None


def net_state(block, net):
    return sorted((iterm.getInst().getName(), iterm.getMTerm().getName(), tuple(iterm.getInst().getLocation()),
                   iterm.getInst().getOrient()) for iterm in net.getITerms())


db, block = load(args.database)
_, start = load(args.start)
target = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() != "SIGNAL" or net.getWire() is None or net.getBTerms():
        continue
    old = start.findNet(net.getName())
    if old is None or net_state(start, old) != net_state(block, net):
        continue
    steps = entries(net.getWire())
    # a path of exactly two points: one straight segment
    if steps and any(steps[i][0] == "path" and steps[i + 1][0] == "point" and steps[i + 2][0] == "point"
                     and (i + 3 == len(steps) or steps[i + 3][0] == "path") for i in range(len(steps) - 2)):
        target = net
        break
if target is None:
    raise SystemExit("no net with a plain two-point path to move")

steps = entries(target.getWire())
index = next(i for i in range(len(steps) - 2) if steps[i][0] == "path" and steps[i + 1][0] == "point"
             and steps[i + 2][0] == "point" and (i + 3 == len(steps) or steps[i + 3][0] == "path"))
layer = steps[index][1]
(_, x1, y1), (_, x2, y2) = steps[index + 1], steps[index + 2]
pitch = layer.getPitch()
offset = (pitch, 0) if x1 == x2 else (0, pitch)
steps[index + 1] = ("point", x1 + offset[0], y1 + offset[1])
steps[index + 2] = ("point", x2 + offset[0], y2 + offset[1])

encoder = odb.dbWireEncoder()
encoder.begin(target.getWire())
for step in steps:
    if step[0] == "path":
        encoder.newPath(step[1], step[2])
    elif step[0] == "point":
        encoder.addPoint(step[1], step[2])
    elif step[0] == "via":
        encoder.addTechVia(step[1])
    else:
        encoder.addRect(*step[1:])
encoder.end()
odb.write_db(db, str(out / "eco_wire.odb"))
print(f"eco_wire.odb: net {target.getName()}, segment on {layer.getName()} from ({x1}, {y1}) to ({x2}, {y2}) "
      f"moved by {offset}")
