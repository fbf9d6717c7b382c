import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Count the top's vias on every supply pin shape of every instance.")
parser.add_argument("database")
parser.add_argument("--minimum", type=int, default=1, help="vias that each pin shape needs")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()



def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(inst, rect):
    """Master coordinates to the top's, for the orientations that a slice can take."""
    outline = inst.getBBox()
    master = inst.getMaster()
    x, y = outline.xMin(), outline.yMin()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    x1, y1, x2, y2 = rect
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"FAIL  {inst.getName()} has orientation {orient}, which this check does not handle")
    return (x + x1, y + y1, x + x2, y + y2)


def cuts(via):
    if isinstance(via, odb.dbVia) and via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols()
    return sum(1 for box in via.getBoxes() if box.getTechLayer().getType() == "CUT")


def inside(box, rect):
    return rect[0] <= box[0] and rect[1] <= box[1] and box[2] <= rect[2] and box[3] <= rect[3]


# VIAS OF THE TOP'S SUPPLY NETS
# Each via is kept with its bottom layer and the box of its cuts.
vias = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        print(f"FAIL  no net {net_name} in {args.database}")
        sys.exit(1)
    vias[net_name] = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            vias[net_name].append((via.getBottomLayer().getName(), rectangle(box), cuts(via)))

# SUPPLY PINS OF EVERY INSTANCE
failed = 0
shapes = 0
counts = []
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        pin = mterm.getName()
        net = iterm.getNet()
        if net is None or net.getName() != pin:
            print(f"FAIL  {inst.getName()}/{pin} is on net {net.getName() if net else None}, not {pin}")
            failed += 1
            continue
        pin_counts = []
        pin_cuts = []
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer().getName()
                rect = placed(inst, rectangle(geometry))
                hits = [cut for bottom, box, cut in vias[pin] if bottom == layer and inside(box, rect)]
                count = len(hits)
                shapes += 1
                counts.append(count)
                pin_counts.append(count)
                pin_cuts.append(sum(hits))
                where = (f"{inst.getName()}/{pin} {layer} ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f})"
                         f" to ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})")
                if count < args.minimum:
                    print(f"FAIL  {where}: {count} via arrays, fewer than {args.minimum}")
                    failed += 1
        if pin_counts:
            print(f"{inst.getName()}/{pin}: {len(pin_counts)} shapes, {min(pin_counts)} to {max(pin_counts)} via "
                  f"arrays a shape ({min(pin_cuts)} to {max(pin_cuts)} cuts), {sum(pin_counts)} arrays in all")

if shapes == 0:
    print(f"FAIL  no supply pin shapes found in {args.database}")
    sys.exit(1)
if failed:
    print(f"FAIL  {failed} of {shapes} supply pin shapes of the instances without a via array from the top's grid")
    sys.exit(1)
print(f"PASS  {shapes} supply pin shapes of {len(block.getInsts())} instances, each joined to the top's grid: "
      f"{min(counts)} to {max(counts)} via arrays a shape, {sum(counts)} in all")
