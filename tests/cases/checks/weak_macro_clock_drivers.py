import argparse

import odb

# The driver of every macro's clock pin becomes a BUFx2, which cannot drive the 25 fF pin within 100 ps.
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
weak = db.findMaster("BUFx2_ASAP7_75t_R")
swapped = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    driver = inst.findITerm("clk").getNet().getFirstOutput()
    if driver and driver.getInst().getMaster().getName().startswith("BUF") and driver.getInst().swapMaster(weak):
        swapped += 1
odb.write_db(db, args.out)
print(f"{args.out}: {swapped} macro clock drivers swapped to BUFx2")
