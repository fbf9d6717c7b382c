import argparse
import os
import re
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    return db, db.getChip().getBlock()


def logic_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]


# SLVT
# Two logic cells in five become their SLVT twins, which have the same footprint.
db, block = load()
lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
odb.read_lef(db, str(lef))
swapped = 0
for index, inst in enumerate(logic_cells(block)):
    twin = db.findMaster(re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", inst.getMaster().getName()))
    if index % 5 < 2 and twin and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, str(out / "slvt.odb"))
print(f"slvt.odb: {swapped} cells swapped to SLVT")

# HOLD BUFFERS
# Unconnected buffers named as hold repair names them, 8% of the logic area.
db, block = load()
buffer = db.findMaster("BUFx2_ASAP7_75t_R")
units = block.getDbUnitsPerMicron() ** 2
total = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells(block)) / units
count = int(0.08 * total / (buffer.getWidth() * buffer.getHeight() / units)) + 1
for number in range(count):
    odb.dbInst.create(block, buffer, f"hold{number + 1}")
odb.write_db(db, str(out / "hold.odb"))
print(f"hold.odb: {count} buffers named hold1 to hold{count}")
