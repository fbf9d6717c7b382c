import argparse

import odb

# The driver of the net above each macro's clock buffer becomes a HB1xp67, the platform's weakest buffer. Its loads
# are the inputs of clock buffers, while the register and macro clock pins below keep their own drivers.
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
weak = db.findMaster("HB1xp67_ASAP7_75t_R")
swapped = set()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    macro_driver = inst.findITerm("clk").getNet().getFirstOutput()
    if not macro_driver:
        continue
    above = macro_driver.getInst().findITerm("A")
    if above is None or above.getNet() is None or not above.getNet().getFirstOutput():
        continue
    driver = above.getNet().getFirstOutput().getInst()
    if driver.getName() not in swapped and driver.getMaster().getName().startswith("BUF") and driver.swapMaster(weak):
        swapped.add(driver.getName())
odb.write_db(db, args.out)
print(f"{args.out}: {len(swapped)} drivers above the macro clock buffers swapped to HB1xp67")
