# The ECO's detailed route, which leaves the wires of every net that the ECO did not touch as they were.
#
# OpenROAD's detailed router has no incremental mode: on a routed database it runs its passes over the whole design
# and may rip and route any net. So the route runs in a scratch session read from the repair stage's DEF, in which
# every signal net that keeps its wires is made special, its wires standing as special wires (shape for shape), which
# the router treats as fixed metal. The router then routes only the touched nets, on their global routes. Their new
# wires are copied, opcode for opcode, into the repair stage's database, whose other wires were never read or written,
# and each copy is compared with its source shape for shape.
#
# A pin that the new cells leave without an access point stops the router (DRT-1231). The nets named there, and the
# held nets that a violation left after the router's last pass names, are released: their special wires go, they are
# routed too, and the stage says which. The stage fails when the route ends with violations or unrouted nets.
#
# Run as: openroad -python -no_splash -exit eco/eco_route.py --results DIR --reports DIR --threads N
# It reads DIR/6_1_eco_placed.{odb,def,guide}, DIR/6_1_eco_touched.txt and DIR/6_1_eco_session.tcl, which
# eco/eco.tcl writes, and writes DIR/6_1_eco_route.odb and DIR/6_1_eco_route_nets.tsv (each routed net and why).
import argparse
import re
import sys
import time
from pathlib import Path

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--start", required=True, help="the database that the ECO started from")
parser.add_argument("--reports", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--end-iteration", type=int, default=64)
parser.add_argument("--attempts", type=int, default=4)
parser.add_argument("--first-end-iteration", type=int, default=12,
                    help="last pass of every attempt but the last one")
parser.add_argument("--spoil-copy", action="store_true",
                    help="move one point of the first copied wire, to see the copy's comparison fail")
args = parser.parse_args()
results = Path(args.results)
reports = Path(args.reports)
began = time.monotonic()
SUPPLY = ("POWER", "GROUND")


def fail(message):
    print(f"[ERROR ECO-ROUTE] {message}", flush=True)
    sys.exit(1)


def info(message):
    print(f"[INFO ECO-ROUTE] {message} ({time.monotonic() - began:.0f} s)", flush=True)


for name in ("6_1_eco_placed.odb", "6_1_eco_placed.def", "6_1_eco_placed.guide", "6_1_eco_touched.txt",
             "6_1_eco_session.tcl"):
    if not (results / name).is_file():
        fail(f"no {results / name}: run the repair stage first")
touched = set((results / "6_1_eco_touched.txt").read_text().split())

design_tech = openroad.Tech()
design = openroad.Design(design_tech)



def tcl(command):
    """Runs a Tcl command in the session; a Tcl error comes back as the text of the error."""
    design.evalTclString(f"set ::eco_route_status [catch {{{command}}} ::eco_route_error]")
    if design.evalTclString("set ::eco_route_status") != "0":
        return design.evalTclString("set ::eco_route_error")
    return None


# SHAPES OF A WIRE
# Segments and vias from odb's path iterator, which gives each segment with its extensions; the router's patches
# (DEF RECT) from the wire's data, four offsets from the point that opens their path.
def wire_shapes(wire):
    segments, vias, patches = [], [], []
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
                vias.append((via, x, y))
            elif shape.getTechLayer() is not None:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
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
            patches.append((decoder.getLayer(), x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2),
                            y + max(dy1, dy2)))
    return segments, vias, patches


def shape_set(wire):
    segments, vias, patches = wire_shapes(wire)
    return frozenset([("segment", layer.getName(), *box) for layer, *box in segments]
                     + [("via", via.getName(), x, y) for via, x, y in vias]
                     + [("patch", layer.getName(), *box) for layer, *box in patches])


# COPYING WIRES
# A wire is copied opcode for opcode; layers, vias, rules and pins are found by name in the receiving database.
def find_via(via, block, tech):
    found = tech.findVia(via.getName()) if isinstance(via, odb.dbTechVia) else block.findVia(via.getName())
    if found is None:
        raise ValueError(f"via {via.getName()} is not in {block.getName()}'s database")
    return found


def find_rule(rule, block, tech):
    ndr = rule.getNonDefaultRule()
    if ndr is None:
        raise ValueError("a layer rule without a non-default rule")
    found = block.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
    layer_rule = found.getLayerRule(tech.findLayer(rule.getLayer().getName())) if found else None
    if layer_rule is None:
        raise ValueError(f"rule {ndr.getName()} on {rule.getLayer().getName()} is not in the receiving database")
    return layer_rule


def copy_wire(source, net, spoil=False):
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}

    def layer():
        return tech.findLayer(decoder.getLayer().getName())

    def rule_after():
        if decoder.peek() == decoder.RULE:
            decoder.next()
            return [find_rule(decoder.getRule(), block, tech)]
        return []

    while True:
        opcode = decoder.next()
        entry = decoder.getJunctionId()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            encoder.newPath(layer(), decoder.getWireType(), *rule_after())
        elif opcode == decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType(), *rule_after())
        elif opcode == decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(), decoder.getWireType(),
                                 *rule_after())
        elif opcode == decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(), decoder.getWireType(),
                                       *rule_after())
        elif opcode == decoder.POINT:
            x, y = decoder.getPoint()
            if spoil:
                x, spoil = x + 4, False
            junctions[entry] = encoder.addPoint(x, y)
        elif opcode == decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[entry] = encoder.addPoint(x, y, ext)
        elif opcode == decoder.TECH_VIA:
            junctions[entry] = encoder.addTechVia(find_via(decoder.getTechVia(), block, tech))
        elif opcode == decoder.VIA:
            junctions[entry] = encoder.addVia(find_via(decoder.getVia(), block, tech))
        elif opcode == decoder.RECT:
            encoder.addRect(*(source.getData(entry + offset) for offset in range(4)))
        elif opcode == decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == decoder.RULE:
            raise ValueError(f"a rule at entry {entry} that follows no path")
        else:
            raise ValueError(f"opcode {opcode} at entry {entry} is not handled")
    encoder.end()
    if shape_set(wire) != shape_set(source):
        raise ValueError("the copy differs from its source")
    return wire


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


# RESTORED WIRES
# Legalisation and the incremental global route leave the wires of nets whose cells only took a threshold-voltage
# twin in place, but the repair stage's database lacks them (3,387 nets in run dev-2, every one on a swapped cell). A
# net that the ECO did not touch gets its wires from the start database, in the repair stage's database and in the
# scratch session alike, since its pins and their shapes are as they were.
target_db, target = load(results / "6_1_eco_placed.odb")
start_db, start = load(args.start)


def restore(block):
    restored = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getName() in touched:
            continue
        before = start.findNet(net.getName())
        if before is None or before.getWire() is None:
            continue
        if net.getWire() is None or shape_set(net.getWire()) != shape_set(before.getWire()):
            try:
                copy_wire(before.getWire(), net)
            except ValueError as reason:
                fail(f"restoring {net.getName()}'s wires: {reason}")
            restored += 1
    return restored


restored = restore(target)
info(f"{restored} untouched nets got their wires back from {args.start}")


# SCRATCH SESSION
# Libraries and the DEF are read through the Python interface: read_lef as a Tcl command crashed this session.
session = (results / "6_1_eco_session.tcl").read_text()
error = tcl(session)
if error:
    fail(f"{results / '6_1_eco_session.tcl'}: {error}")
for lef in design.evalTclString("join $lefs \\n").split("\n"):
    if not Path(lef).is_file():
        fail(f"no library {lef}")
    design_tech.readLef(lef)
design.readDef(str(results / "6_1_eco_placed.def"))
block = design.getBlock()
missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    fail(f"{len(missing)} touched nets are not in the DEF, first {missing[0]}")
if restore(block) != restored:
    fail("the scratch session and the repair stage's database differ in the nets to restore")


# NETS NEAR THE ECO'S CELLS
# A held net may be released only where the ECO's cells stand close to its wires: when one of its shapes on M1 to M3
# (or a via between them) lies within REACH of a signal pin of a cell that the ECO added, moved or resized. The
# ECO's own wire check counts such nets as displaced by the same rule.
REACH = 2000
TILE = 1000
LOW = ("M1", "M2", "M3")
low_boxes = {}
tiles = {}


def low_shapes(segments, vias, patches):
    found = [box for layer, *box in segments + patches if layer.getName() in LOW]
    found += [(x, y, x, y) for via, x, y in vias if via.getBottomLayer().getName() in LOW[:2]]
    return found


def index(name, found):
    low_boxes[name] = found
    for x1, y1, x2, y2 in found:
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                tiles.setdefault((tx, ty), set()).add(name)


def nets_near(x1, y1, x2, y2):
    names = set()
    for tx in range(x1 // TILE, x2 // TILE + 1):
        for ty in range(y1 // TILE, y2 // TILE + 1):
            names |= tiles.get((tx, ty), set())
    return {name for name in names
            if any(a <= x2 and x1 <= c and b <= y2 and y1 <= d for a, b, c, d in low_boxes[name])}


def make_special(net):
    """The net's wires become special wires of the same shapes, which the router keeps as they are."""
    wire = net.getWire()
    segments, vias, patches = wire_shapes(wire)
    index(net.getName(), low_shapes(segments, vias, patches))
    swire = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in segments + patches:
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox_create(swire, via, x, y, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return len(segments) + len(patches) + len(vias)


def release(net):
    """A held net is routed after all: its special wires go and it is a regular net again."""
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()


held = {}
boxes = 0
for net in block.getNets():
    if net.getSigType() in SUPPLY or net.isSpecial() or net.getName() in touched:
        continue
    if net.getWire() is None:
        continue
    boxes += make_special(net)
    held[net.getName()] = net
info(f"{len(touched)} touched nets to route; {len(held)} held nets made special with {boxes} shapes")

pins = []
for inst in block.getInsts():
    if inst.getMaster().isFiller():
        continue
    old = start.findInst(inst.getName())
    if old is None or tuple(old.getLocation()) != tuple(inst.getLocation()) or old.getOrient() != inst.getOrient() \
            or old.getMaster().getWidth() != inst.getMaster().getWidth():
        pins += [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]
displaced = set()
for box in pins:
    displaced |= nets_near(box.xMin() - REACH, box.yMin() - REACH, box.xMax() + REACH, box.yMax() + REACH)
info(f"{len(pins)} signal pins of added, moved or resized cells; {len(displaced)} held nets within reach of them")

for command in (f"read_guides {results / '6_1_eco_placed.guide'}",
                "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
                " -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)",
                f"set_thread_count {args.threads}"):
    error = tcl(command)
    if error:
        fail(f"{command}: {error}")

# ROUTE
# The router's options are those of the flow's route step for this platform.
drc_report = reports / "6_1_eco_route_drc.rpt"
route_log = reports / "6_1_eco_route.log"
routed = {name: "touched" for name in touched}


def names_in(text):
    """Nets named in a router message or report, directly or by one of their pins."""
    names = set()
    for word in re.findall(r"[^\s(),:]+", text):
        word = word.strip("'\"")
        net = block.findNet(word)
        if net is None:
            iterm = block.findITerm(word)
            net = iterm.getNet() if iterm is not None else None
        if net is not None and net.getSigType() not in SUPPLY:
            names.add(net.getName())
    return names


def violations(path):
    """The router's last report: each violation's sources."""
    if not path.is_file():
        return None
    found = []
    unit = block.getDbUnitsPerMicron()
    for line in path.read_text().splitlines():
        if line.strip().startswith("violation type:"):
            found.append([line.strip(), set(), None])
        elif line.strip().startswith("srcs:") and found:
            found[-1][1] |= names_in(line.replace("net:", " ").replace("iterm:", " "))
        elif line.strip().startswith("bbox") and found:
            numbers = [round(float(number) * unit) for number in re.findall(r"-?[0-9]+\.?[0-9]*", line)[:4]]
            found[-1][2] = numbers if len(numbers) == 4 else None
    if any(box is None for _, _, box in found):
        raise SystemExit(f"[ERROR ECO-ROUTE] a violation in {path} has no box")
    return found


for attempt in range(1, args.attempts + 1):
    drc_report.unlink(missing_ok=True)
    end_iteration = args.end_iteration if attempt == args.attempts else args.first_end_iteration
    command = (f"tee -file {route_log}.{attempt} {{detailed_route -output_drc {drc_report} "
               f"-droute_end_iter {end_iteration} -verbose 1 -drc_report_iter_step 5}}")
    info(f"detailed route, attempt {attempt}")
    error = tcl(command)
    log = Path(f"{route_log}.{attempt}").read_text() if Path(f"{route_log}.{attempt}").is_file() else ""
    if error:
        lines = [line for line in log.splitlines() + error.splitlines() if "DRT-1231" in line]
        names = set().union(*(names_in(line) for line in lines)) if lines else set()
        if not names:
            fail(f"detailed route stopped: {error}")
        reason = "pin without access point (DRT-1231)"
    else:
        found = violations(drc_report)
        if found is None:
            fail(f"the router wrote no report {drc_report}")
        info(f"attempt {attempt}: {len(found)} violations after the last pass")
        if not found:
            break
        # The held nets named by a violation or overlapping it, then those near it, in a window that grows with each
        # attempt.
        window = (attempt - 1) * TILE
        names = set().union(*(sources for _, sources, _ in found))
        for _, _, (x1, y1, x2, y2) in found:
            names |= nets_near(x1 - window, y1 - window, x2 + window, y2 + window)
        outside = sorted((names & set(held)) - displaced)
        if outside:
            info(f"attempt {attempt}: {len(outside)} held nets by the violations lie out of reach of the ECO's "
                 f"cells and stay, first {outside[0]}")
        names &= set(held) & displaced
        reason = f"near a violation after the last pass of attempt {attempt}"
    names -= set(routed)
    if attempt == args.attempts:
        fail(f"the last attempt ended with violations ({reason})")
    for name in sorted(names):
        release(held.pop(name))
        routed[name] = reason
    # read_guides skips special nets, so the released nets get their global routes now. Without them, run
    # record-1's released nets were routed off their guides and each attempt ended with more violations.
    if names:
        error = tcl(f"read_guides {results / '6_1_eco_placed.guide'}")
        if error:
            fail(f"read_guides after the release: {error}")
    if not names:
        info(f"attempt {attempt}: the violations are among the routed nets alone; the router goes on")
        continue
    info(f"attempt {attempt}: {len(names)} held nets released ({reason}), first {sorted(names)[0]}")
else:
    fail("no attempt routed the design clean")

unrouted = [name for name in routed if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets left without wires, first {unrouted[0]}")
error = tcl(f"check_antennas -report_file {reports / '6_1_eco_route_antennas.log'}")
if error:
    fail(f"check_antennas: {error}")
info("scratch route done")

# SPLICE
changed = 0
for name in sorted(routed):
    source = block.findNet(name).getWire()
    net = target.findNet(name)
    if net is None:
        fail(f"routed net {name} is not in the repair stage's database")
    if source is None:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    try:
        copy_wire(source, net, spoil=args.spoil_copy and changed == 0)
    except ValueError as reason:
        fail(f"copying {name}'s wires: {reason}")
    changed += 1

with open(results / "6_1_eco_route_nets.tsv", "w") as table:
    table.write("# Written by eco/eco_route.py: each net that the ECO's route routed, and why.\n")
    for name in sorted(routed):
        table.write(f"{name}\t{routed[name]}\n")
released = sum(reason != "touched" for reason in routed.values())
odb.write_db(target_db, str(results / "6_1_eco_route.odb"))
info(f"wrote {results / '6_1_eco_route.odb'}: {changed} nets with new wires ({len(touched)} touched, "
     f"{released} released), {len(held)} nets held, {restored} of them restored")
