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
