import argparse

import odb

# The driver of every macro's clock pin becomes a HB1xp67, the platform's weakest buffer, which cannot drive the
# 25 fF pin within 100 ps. A BUFx2 was weak enough on run full-3's database but reached only 63.9 ps at FF on
# full-4's, whose macro leaves are shorter.
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
weak = db.findMaster("HB1xp67_ASAP7_75t_R")
swapped = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    driver = inst.findITerm("clk").getNet().getFirstOutput()
    if driver and driver.getInst().getMaster().getName().startswith("BUF") and driver.getInst().swapMaster(weak):
        swapped += 1
odb.write_db(db, args.out)
print(f"{args.out}: {swapped} macro clock drivers swapped to HB1xp67")
