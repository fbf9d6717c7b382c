import argparse
import csv
import re
import sys
from pathlib import Path

import odb

FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_(R|L|SL)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def cells(block):
    units = block.getDbUnitsPerMicron()
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0] / units, inst.getLocation()[1] / units,
                             inst.getOrient())
            for inst in block.getInsts() if not FILL.match(inst.getMaster().getName())}


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the database that the ECO started from")
parser.add_argument("--eco", required=True, help="the ECO's final database")
parser.add_argument("--steps", required=True, help="the repair step of each new cell, as the ECO script wrote it")
parser.add_argument("--swaps", required=True, nargs="+",
                    help="the cells that either round swapped to a threshold-voltage twin, with the reason, as "
                         "eco.tcl and eco_vt.tcl wrote them")
parser.add_argument("--run", required=True, help="the run that made the ECO's database")
parser.add_argument("--out", required=True)
args = parser.parse_args()

steps = {}
for line in Path(args.steps).read_text().splitlines():
    name, step = line.split("\t")
    steps[name] = step
swaps = {}
for path in args.swaps:
    for line in Path(path).read_text().splitlines():
        name, reason = line.split("\t")
        swaps[name] = reason
before = cells(load(args.start))
after = cells(load(args.eco))

# CHANGES
# New cells take the step that made them (transition, hold or setup). A cell of the start database with another
# master is resized, and moves only if the legalizer made room for its new size. A cell that the second round
# swapped to LVT for transition or setup says so; if its function or size changed too, the first round resized it.
rows = []
for name, (master, x, y, orient) in sorted(after.items()):
    old = before.get(name)
    if old is None:
        if name not in steps:
            fail(f"{name} is new, but no repair step made it")
        rows.append([name, master, f"{x:.3f}", f"{y:.3f}", orient, "added", steps[name], "", ""])
    elif old != (master, x, y, orient):
        change = "resized" if old[0] != master else "moved"
        if old[0] != master and old[1:] != (x, y, orient):
            change = "resized and moved"
        reason = "resize" if old[0] != master else "legalization"
        if name in swaps:
            vt = "SLVT" if master.endswith("_SL") else "LVT"
            if VT.sub("", old[0]) == VT.sub("", master):
                reason = f"{vt} swap for {swaps[name]}"
            else:
                reason = f"resize then {vt} swap for {swaps[name]}"
        rows.append([name, master, f"{x:.3f}", f"{y:.3f}", orient, change, reason,
                     old[0], f"{old[1]:.3f} {old[2]:.3f} {old[3]}"])
removed = sorted(set(before) - set(after))
for name in removed:
    master, x, y, orient = before[name]
    rows.append([name, "", "", "", "", "removed", "", master, f"{x:.3f} {y:.3f} {orient}"])

with open(args.out, "w", newline="") as handle:
    handle.write(f"# written by eco/list_changes.py from {args.eco} against {args.start}, run {args.run}\n")
    writer = csv.writer(handle)
    writer.writerow(["instance", "master", "x_um", "y_um", "orient", "change", "reason", "start_master",
                     "start_place"])
    writer.writerows(rows)

counts = {}
for row in rows:
    key = f"{row[5]} ({row[6]})" if row[6] else row[5]
    counts[key] = counts.get(key, 0) + 1
print(f"{args.out}: {len(rows)} rows; " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
