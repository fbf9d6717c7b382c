import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

SLVT_LIMIT = 25.0           # percent of standard cells
HOLD_LIMIT = 7.0            # percent of standard-cell area at the base (the ECO passes --limit 10)
MOVE_LIMIT = 3.0            # percent of the ECO start database's placed instances
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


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
    print(f"database {path}")
    return block


def area(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def kind(inst):
    """macro, tap, fill (fill and decap) or logic"""
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        return "tap"
    if master.getType() in PHYSICAL or re.match(r"(FILLER|DECAP)", master.getName()):
        return "fill"
    return "logic"


def threshold(inst):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", inst.getMaster().getName())
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else "other"


# SLVT SHARE
# The limit is judged on the logic cells, the only ones with a Vt to choose. Counting taps, fill and decap as well
# would dilute the share: on the final database, with 61,972 fill cells, a netlist with 40% of its logic in SLVT
# read 18.5% of all standard cells. That share is printed beside it.
def check_slvt(block):
    cells = [inst for inst in block.getInsts() if kind(inst) != "macro"]
    counts = Counter(threshold(inst) for inst in cells)
    logic = [inst for inst in cells if kind(inst) == "logic"]
    slvt = counts["SLVT"]
    if not logic:
        return False, "no logic cells in the database"
    share = 100.0 * slvt / len(logic)
    print("cells by Vt: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(f"SLVT {slvt} of {len(cells)} standard cells (taps {sum(kind(i) == 'tap' for i in cells)}, "
          f"fill and decap {sum(kind(i) == 'fill' for i in cells)}) = {100.0 * slvt / len(cells):.2f}%")
    print(f"SLVT {slvt} of {len(logic)} logic cells = {share:.2f}%")
    return share <= SLVT_LIMIT, f"SLVT share of logic cells {share:.2f}%, limit {SLVT_LIMIT:g}%"


# HOLD BUFFERS
# The resizer names each buffer that hold repair inserts holdN. The share is of the standard-cell area without taps,
# fill and decap, as in the sign-off cell area.
def check_hold(block, limit=HOLD_LIMIT):
    cells = [inst for inst in block.getInsts() if kind(inst) == "logic"]
    total = sum(area(block, inst) for inst in cells)
    hold = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    hold_area = sum(area(block, inst) for inst in hold)
    masters = Counter(inst.getMaster().getName() for inst in hold)
    share = 100.0 * hold_area / total
    print(f"hold buffers: {len(hold)}" + (" (" + ", ".join(f"{name} {count}" for name, count in
                                                           masters.most_common()) + ")" if hold else ""))
    print(f"hold buffer area {hold_area:.2f} um2 of {total:.2f} um2 in {len(cells)} cells = {share:.2f}%")
    return share <= limit, f"hold buffer area {share:.2f}%, limit {limit:g}%"


# UTILIZATION
# Standard cells and taps, no fill or decap, over the core less the macros.
def check_utilization(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    insts = list(block.getInsts())
    cells = sum(area(block, inst) for inst in insts if kind(inst) in ("logic", "tap"))
    macros = sum(area(block, inst) for inst in insts if kind(inst) == "macro")
    if core_area <= macros or cells == 0:
        return False, f"core {core_area:.2f} um2, macros {macros:.2f} um2, cells {cells:.2f} um2 give no utilization"
    utilization = 100.0 * cells / (core_area - macros)
    print(f"core {core.dx() / units:.2f} x {core.dy() / units:.2f} um = {core_area:.2f} um2, macros {macros:.2f} um2")
    print(f"cells and taps {cells:.2f} um2 / {core_area - macros:.2f} um2 = {utilization:.2f}%")
    return True, f"utilization {utilization:.2f}% (52% at the floorplan)"


# ECO MOVEMENT
# A cell counts as moved when its place or orientation differs from the start database, and a removed cell counts
# too. Fill and decap are left out, because the ECO takes them out and fills again after routing.
def placement(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if kind(inst) != "fill" and inst.isPlaced()}


def check_moved(block, start, limit=MOVE_LIMIT):
    before = placement(start)
    after = placement(block)
    if not before:
        return False, "no placed instances in the start database"
    moved = [name for name, (_, location, orient) in before.items()
             if name in after and after[name][1:] != (location, orient)]
    removed = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    resized = [name for name, (master, _, _) in before.items() if name in after and after[name][0] != master]
    for name in sorted(moved)[:10]:
        print(f"moved {name}: {before[name][1]} {before[name][2]} to {after[name][1]} {after[name][2]}")
    for name in sorted(removed)[:10]:
        print(f"removed {name}")
    share = 100.0 * (len(moved) + len(removed)) / len(before)
    print(f"start {len(before)} placed instances; {len(added)} added, {len(resized)} resized, {len(moved)} moved, "
          f"{len(removed)} removed")
    return share <= limit, f"moved and removed instances {share:.2f}% of {len(before)}, limit {limit:g}%"


# MACROS
# Every macro of the start database is where it was, with the same master and orientation, and none is added.
def check_macros(block, start):
    before = {inst.getName(): inst for inst in start.getInsts() if kind(inst) == "macro"}
    after = {inst.getName(): inst for inst in block.getInsts() if kind(inst) == "macro"}
    if not before:
        return False, "no macros in the start database"
    wrong = []
    for name, inst in sorted(before.items()):
        state = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        other = after.get(name)
        now = (other.getMaster().getName(), tuple(other.getLocation()), other.getOrient()) if other else None
        if now != state:
            wrong.append(name)
            print(f"macro {name}: {state} in the start database, {now} now")
    wrong += [name for name in after if name not in before]
    return not wrong, f"{len(before) - len(set(wrong) & set(before))} of {len(before)} macros unchanged" + \
        (f", {len(wrong)} moved, changed or added" if wrong else "")


CHECKS = {"slvt": check_slvt, "hold": check_hold, "utilization": check_utilization, "moved": check_moved,
          "macros": check_macros}

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=sorted(CHECKS))
parser.add_argument("database")
parser.add_argument("--start", help="the database that an ECO started from (moved, macros)")
parser.add_argument("--limit", type=float, help="percent limit in place of the base's (hold, moved)")
args = parser.parse_args()

options = {}
if args.check in ("moved", "macros"):
    if not args.start:
        fail(f"{args.check} needs --start")
    options["start"] = load(args.start)
if args.limit is not None:
    if args.check not in ("hold", "moved"):
        fail(f"{args.check} takes no --limit")
    options["limit"] = args.limit
ok, summary = CHECKS[args.check](load(args.database), **options)
print(("PASS  " if ok else "FAIL  ") + summary)
sys.exit(0 if ok else 1)
