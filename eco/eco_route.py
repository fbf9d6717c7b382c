# The ECO's detailed route, which leaves the wires of every net that the ECO did not touch as they were. The base's
# route repair routes its own changes with it in the same way.
#
# OpenROAD's detailed router has no incremental mode: on a routed database it runs its passes over the whole design
# and may rip and route any net. So the route runs in a scratch session read from the repair stage's DEF, in which
# every signal net that keeps its wires is made special, its wires standing as special wires (shape for shape), which
# the router treats as fixed metal. The router then routes only the touched nets, on their global routes. Their new
# wires are copied, opcode for opcode, into the repair stage's database, whose other wires were never read or written,
# and each copy is compared with its source shape for shape.
#
# The router does not check corner spacing against a special net's shapes: release 1.1's first ECO route ended with 0
# violations, and sign-off found 62 corner-spacing pairs on M2 and M3, each between a new wire and a held one (run
# record-2). The router's own check (drt::check_drc), on a small block with a wire placed 8 nm past another's line end
# on the next track, finds that corner against a regular wire, a FIXED wire and an obstruction, but not against a
# special wire. So every held shape on M2 and M3 (wires, patches and via enclosures) near the nets to route is also
# drawn as an obstruction of its own layer in the scratch session (MIRRORED HELD METAL below), against which the router
# checks every rule. Held nets as FIXED regular nets instead (run dev-5) stopped the router with DRT-1231 on a pin of a
# held net.
#
# Where the router cannot finish, the stage acts on each violation that its last pass leaves, in this order (at most
# --attempts routes):
# - at a pin of a cell that the ECO added, moved or resized: the cell moves to a free site nearby whose pins no held
#   wire crosses (MOVING AN ECO CELL below);
# - elsewhere: the held nets named by the violation or overlapping it are released, but only those that the ECO
#   displaced (NETS NEAR THE ECO'S CELLS below); a released net keeps its old wires as a start and gets guides
#   over them.
# A pin without an access point (DRT-1231) moves its cell, where the ECO placed it, or releases its net. The stage
# says what it moved and released, and fails when the last route ends with violations or unrouted nets.
#
# Run as: openroad -python -no_splash -exit eco/eco_route.py --results DIR --reports DIR --threads N
# It reads DIR/PREFIX_placed.{odb,def,guide}, DIR/PREFIX_touched.txt and DIR/PREFIX_session.tcl, which eco/eco.tcl
# (PREFIX 6_1_eco) or the base's route repair (flow/scripts/route_repair.tcl, PREFIX 5_4_repair) writes, and writes
# DIR/PREFIX_route.odb, DIR/PREFIX_route_nets.tsv (each routed net and why) and DIR/PREFIX_route_moves.tsv (each
# added, moved or resized cell that it moved).
import argparse
import bisect
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--prefix", default="6_1_eco", help="the stem of the files that the repair stage wrote")
parser.add_argument("--start", required=True, help="the database that the ECO started from")
parser.add_argument("--reports", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--end-iteration", type=int, default=64)
parser.add_argument("--attempts", type=int, default=4)
parser.add_argument("--first-end-iteration", type=int, default=4, help="last pass of the first attempt")
parser.add_argument("--middle-end-iteration", type=int, default=8,
                    help="last pass of every attempt after the first but the last one")
parser.add_argument("--attempt", type=int, help="run this attempt alone (the stage runs each in a session of its own)")
parser.add_argument("--plan", help="the moves and releases that the earlier attempts decided (JSON)")
parser.add_argument("--check-only", action="store_true",
                    help="run the check of an earlier route's database (RESULTS/PREFIX_route.odb) alone, to see it find "
                         "the markers of a bad one")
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


# ATTEMPTS
# The router keeps its view of the design from one detailed_route to the next in a session and takes in only some
# changes: a second route in the same session did not read the design again, and stopped with DRT-0218 on every
# net released from special in between. So each attempt runs in a session of its own, which reads
# the DEF again and applies what the attempts before it decided, kept in a plan file. An attempt that ends with
# violations writes its decisions there and exits with AGAIN.
#
# VERIFYING
# An attempt that the router ends clean, or whose last violations lie only against mirrored held metal (see MIRRORED
# HELD METAL), writes PREFIX_route.odb and exits with VERIFY. The router's own check (drt::check_drc) then reads that
# database, in which every net is a regular net with its own merged shapes, in a session of its own, strip by strip
# (on the whole die at once it held 33.5 GB in run dev-5; a window of 20 x 10 um took 2.4 GB), and the route is done
# when it finds no marker between a routed net and another net.
# Its markers go to the next attempt, which acts on them as on the router's. Markers of one net alone are not counted:
# in record-2's ECO revision and in dev-5 the check found the same 12 such markers on four new nets (Lef58EolKeepOut,
# Metal Spacing, Lef58SpacingEndOfLine), where the router had ended with 0 violations and sign-off found none.
AGAIN = 3
VERIFY = 4
STRIP = 40


def unescaped(name):
    return name.replace("\\", "")


def verify(attempt, routed_names):
    """The router's own check on the written database: its markers between a routed net and another net, kept in
    a report of the router's format, or an empty list."""
    script = reports / f"{args.prefix}_route_verify.tcl"
    full = reports / f"{args.prefix}_route_verify_all.rpt.{attempt}"
    kept = reports / f"{args.prefix}_route_verify.rpt.{attempt}"
    full.unlink(missing_ok=True)
    strips = reports / f"{args.prefix}_route_verify_strip.rpt.{attempt}"
    script.write_text("# Written by eco/eco_route.py: the router's own check of the ECO's routed database, in strips\n"
                      f"# of {STRIP} um that overlap by 1 um.\n"
                      f"set_thread_count {args.threads}\n"
                      f"read_db {results / (args.prefix + '_route.odb')}\n"
                      "set block [ord::get_db_block]\n"
                      "set die [$block getDieArea]\n"
                      f"set step [expr {{{STRIP} * [$block getDbUnitsPerMicron]}}]\n"
                      "set margin [$block getDbUnitsPerMicron]\n"
                      "set out [open " + str(full) + " w]\n"
                      "for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {\n"
                      "    set box [list [expr {max($x - $margin, [$die xMin])}] [$die yMin] "
                      "[expr {min($x + $step + $margin, [$die xMax])}] [$die yMax]]\n"
                      f"    drt::check_drc -box $box -output_file {strips}\n"
                      f"    set in [open {strips}]\n"
                      "    puts -nonewline $out [read $in]\n"
                      "    close $in\n"
                      "    puts \"strip $box done\"\n"
                      "}\n"
                      "close $out\n"
                      "puts \"CHECK FINISHED\"\n")
    with open(reports / f"{args.prefix}_route_verify.log.{attempt}", "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    finished = "CHECK FINISHED" in (reports / f"{args.prefix}_route_verify.log.{attempt}").read_text()
    if status != 0 or not full.is_file() or not finished:
        fail(f"the check of {results / (args.prefix + '_route.odb')} did not finish (exit status {status}, report "
             f"{'written' if full.is_file() else 'missing'})")
    markers, count = [], 0
    # A marker near the edge of a strip may be found in both strips beside it: each is counted once.
    for text in dict.fromkeys(full.read_text().split("violation type:")[1:]):
        count += 1
        sources = {unescaped(name) for name in re.findall(r"net:(\S+)", text)}
        if len(sources) >= 2 and sources & routed_names:
            markers.append("violation type:" + text.rstrip("\n") + "\n")
    kept.write_text("".join(markers))
    info(f"attempt {attempt}: the router's check of the routed database found {count} markers, {len(markers)} of them "
         f"between a routed net and another net ({kept})")
    return kept if markers else None


def routed_by_route():
    table = (results / f"{args.prefix}_route_nets.tsv").read_text()
    return {unescaped(line.split("\t")[0]) for line in table.splitlines() if not line.startswith("#")}


if args.check_only:
    reports.mkdir(parents=True, exist_ok=True)
    found = verify(0, routed_by_route())
    if found is not None:
        fail(f"the check found markers between a routed net and another net ({found})")
    sys.exit(0)
if args.attempt is None:
    plan_path = reports / f"{args.prefix}_route_plan.json"
    reports.mkdir(parents=True, exist_ok=True)
    plan_path.unlink(missing_ok=True)
    for attempt in range(1, args.attempts + 1):
        info(f"attempt {attempt} of at most {args.attempts}, in a session of its own")
        status = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(sys.argv[0]).resolve()),
                                 *sys.argv[1:], "--attempt", str(attempt), "--plan", str(plan_path)]).returncode
        if status == VERIFY:
            found = verify(attempt, routed_by_route())
            if found is None:
                info(f"attempt {attempt} routed the design clean")
                sys.exit(0)
            (results / f"{args.prefix}_route.odb").unlink()
            if attempt == args.attempts:
                fail(f"the check of the last attempt's database found markers ({found})")
            plan = json.loads(plan_path.read_text())
            plan["verify"] = str(found)
            plan_path.write_text(json.dumps(plan, indent=1, sort_keys=True))
            continue
        if status != AGAIN:
            fail(f"attempt {attempt} failed (exit status {status})")
    fail(f"no attempt of {args.attempts} routed the design clean")
attempt = args.attempt
plan_path = Path(args.plan)
plan = json.loads(plan_path.read_text()) if plan_path.is_file() else {"moves": {}, "release": {}}

for name in (f"{args.prefix}_{suffix}" for suffix in ("placed.odb", "placed.def", "placed.guide", "touched.txt",
                                                     "session.tcl")):
    if not (results / name).is_file():
        fail(f"no {results / name}: run the repair stage first")
touched = set((results / f"{args.prefix}_touched.txt").read_text().split())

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
target_db, target = load(results / f"{args.prefix}_placed.odb")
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
session = (results / f"{args.prefix}_session.tcl").read_text()
error = tcl(session)
if error:
    fail(f"{results / (args.prefix + '_session.tcl')}: {error}")
for lef in design.evalTclString("join $lefs \\n").split("\n"):
    if not Path(lef).is_file():
        fail(f"no library {lef}")
    design_tech.readLef(lef)
design.readDef(str(results / f"{args.prefix}_placed.def"))
block = design.getBlock()
missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    fail(f"{len(missing)} touched nets are not in the DEF, first {missing[0]}")
if restore(block) != restored:
    fail("the scratch session and the repair stage's database differ in the nets to restore")


# NETS NEAR THE ECO'S CELLS
# A held net may be released only where the ECO changed something close to its wires: when one of its shapes on M1
# to M3 (or a via between them) lies within REACH of a signal pin of a cell that the ECO added, moved or resized, or
# of a pin of an unchanged cell that the ECO gave another net. The ECO's own wire check counts such nets as displaced
# by the same rule.
REACH = 2000
TILE = 1000
LOW = ("M1", "M2", "M3")
low_boxes = {}
tiles = {}


def low_shapes(segments, vias, patches):
    """A held net's shapes on M1 to M3, each with its layer's name, and its vias between them as points on the
    cut layer."""
    found = [(layer.getName(), *box) for layer, *box in segments + patches if layer.getName() in LOW]
    found += [(via.getBottomLayer().getUpperLayer().getName(), x, y, x, y) for via, x, y in vias
              if via.getBottomLayer().getName() in LOW[:2]]
    return found


def index(name, found):
    low_boxes[name] = found
    for _, x1, y1, x2, y2 in found:
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                tiles.setdefault((tx, ty), set()).add(name)


def nets_near(x1, y1, x2, y2):
    names = set()
    for tx in range(x1 // TILE, x2 // TILE + 1):
        for ty in range(y1 // TILE, y2 // TILE + 1):
            names |= tiles.get((tx, ty), set())
    return {name for name in names
            if any(a <= x2 and x1 <= c and b <= y2 and y1 <= d for _, a, b, c, d in low_boxes[name])}


def held_shapes_in(x1, y1, x2, y2, layers):
    """The held nets' shapes on the given layers that overlap a box."""
    found = []
    for name in nets_near(x1, y1, x2, y2):
        if name not in held:
            continue
        found += [shape for shape in low_boxes[name] if shape[0] in layers
                  and shape[1] <= x2 and x1 <= shape[3] and shape[2] <= y2 and y1 <= shape[4]]
    return found


MIRROR_LAYERS = ("M2", "M3")
mirror_boxes = {}


def mirror_shapes(segments, vias, patches):
    """A wire's metal on the mirrored layers: segments, patches and the enclosures of its vias."""
    found = [(layer, x1, y1, x2, y2) for layer, x1, y1, x2, y2 in segments + patches
             if layer.getName() in MIRROR_LAYERS]
    for via, x, y in vias:
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in MIRROR_LAYERS:
                found.append((layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return found


def make_special(net):
    """The net's wires become special wires of the same shapes, which the router keeps as they are."""
    wire = net.getWire()
    segments, vias, patches = wire_shapes(wire)
    index(net.getName(), low_shapes(segments, vias, patches))
    mirror_boxes[net.getName()] = mirror_shapes(segments, vias, patches)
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

# The cells that earlier attempts moved stand at their new sites, here and in the repair stage's database.
for name, entry in plan["moves"].items():
    x, y, orient = entry["to"]
    for receiver in (block.findInst(name), target.findInst(name)):
        # The orientation first: setOrient keeps the origin, so that after setLocation it would shift the cell.
        receiver.setOrient(orient)
        receiver.setLocation(x, y)
        receiver.setPlacementStatus("PLACED")

pins = []
changed_cells = set()
for inst in block.getInsts():
    if inst.getMaster().isFiller():
        continue
    old = start.findInst(inst.getName())
    if old is None or tuple(old.getLocation()) != tuple(inst.getLocation()) or old.getOrient() != inst.getOrient() \
            or old.getMaster().getWidth() != inst.getMaster().getWidth():
        pins += [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]
        changed_cells.add(inst.getName())
        continue
    # A pin of an unchanged cell that the ECO gave another net: the new net may need another access to it.
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        before = old.findITerm(iterm.getMTerm().getName()).getNet()
        after = iterm.getNet()
        if (before.getName() if before else None) != (after.getName() if after else None):
            pins.append(iterm.getBBox())
displaced = set()
for box in pins:
    displaced |= nets_near(box.xMin() - REACH, box.yMin() - REACH, box.xMax() + REACH, box.yMax() + REACH)
info(f"{len(pins)} signal pins of added, moved or resized cells or moved to another net; {len(displaced)} held nets "
     f"within reach of them")

for command in (f"read_guides {results / (args.prefix + '_placed.guide')}",
                "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
                " -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)",
                f"set_thread_count {args.threads}"):
    error = tcl(command)
    if error:
        fail(f"{command}: {error}")

# MOVING AN ECO CELL
# Where a new, moved or resized cell stands under held wires, the router cannot reach its pins without a short or a
# spacing error against metal that it may not move (run dev-2: ten of its twelve last violations were on the output
# pins of new buffers). Such a cell moves to the nearest free site, up to MOVE_ROWS rows and MOVE_REACH away, whose
# pins no held M1 or M2 wire or V1 via crosses (failing that, fewer than cross them where the cell stands), in this
# session and in the repair stage's database alike. Its nets, all of them touched, lose the wires of the last attempt
# and get guides over the span from the old site to the new one on M1 to M4, beside the global routes that they
# had. Only cells that the ECO placed or changed move, each at most MAX_MOVES times.
MOVE_ROWS = 4
MOVE_REACH = 8000
MOVE_LAYERS = ("M1", "M2", "V1")
GUIDE_LAYERS = ("M1", "M2", "M3", "M4")
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
# Rows stop at the macros' halos, so several rows may stand at one height.
row_at = {}
for row in rows:
    row_at.setdefault(row.getBBox().yMin(), []).append(row)
occupied = {}


row_ys = sorted(row_at)


def occupy(x1, y1, x2, y2, add=True):
    for y in row_ys[max(bisect.bisect_right(row_ys, y1 - row_height), 0):bisect.bisect_left(row_ys, y2)]:
        if y < y2 and y1 < y + row_height:
            spans = occupied.setdefault(y, [])
            if add:
                spans.append((x1, x2))
            else:
                spans.remove((x1, x2))


for inst in block.getInsts():
    if not inst.getMaster().isFiller():
        box = inst.getBBox()
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def free(y, x1, x2):
    return all(x2 <= a or b <= x1 for a, b in occupied.get(y, []))


def pin_boxes(master, x, y, orient):
    """The M1 shapes of a master's signal pins placed at (x, y) with an orientation."""
    width, height = master.getWidth(), master.getHeight()
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M1":
                    continue
                a, b, c, d = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                if orient in ("MY", "R180"):
                    a, c = width - c, width - a
                if orient in ("MX", "R180"):
                    b, d = height - d, height - b
                boxes.append((x + a, y + b, x + c, y + d))
    return boxes


def crossings(master, x, y, orient):
    """Held M1 and M2 wires and V1 vias over a master's signal pins at a site, within one M2 pitch on each side."""
    return sum(len(held_shapes_in(a - 2 * site_width // 3, b, c + 2 * site_width // 3, d, MOVE_LAYERS))
               for a, b, c, d in pin_boxes(master, x, y, orient))


def gcell_box(x1, y1, x2, y2, margin=1):
    grid_x, grid_y = gcells
    i1 = max(bisect.bisect_right(grid_x, x1) - 1 - margin, 0)
    i2 = min(bisect.bisect_left(grid_x, x2) + margin, len(grid_x) - 1)
    j1 = max(bisect.bisect_right(grid_y, y1) - 1 - margin, 0)
    j2 = min(bisect.bisect_left(grid_y, y2) + margin, len(grid_y) - 1)
    return grid_x[i1], grid_y[j1], max(grid_x[i2], grid_x[i1] + 1), max(grid_y[j2], grid_y[j1] + 1)


grid = block.getGCellGrid()
gcells = (sorted(grid.getGridX()) + [block.getDieArea().xMax()], sorted(grid.getGridY()) + [block.getDieArea().yMax()])
tech = block.getDataBase().getTech()


def add_guides(net, boxes):
    """Guides as the global router writes them: a box on a layer, the layer that it reaches by a via (its own where
    it reaches none), and whether it holds a pin."""
    for layer_name, via_name, box, term in boxes:
        guide = odb.dbGuide_create(net, tech.findLayer(layer_name), tech.findLayer(via_name), odb.Rect(*box), False)
        guide.setIsConnectedToTerm(term)


def span_guides(box, margin=1):
    """Guides over a box on M1 to M4, each reaching the layer above, M1's holding the pins in it."""
    cells = gcell_box(*box, margin)
    return [(layer, GUIDE_LAYERS[min(index + 1, len(GUIDE_LAYERS) - 1)], cells, layer == "M1")
            for index, layer in enumerate(GUIDE_LAYERS)]


def move(inst, reason):
    """Moves an ECO cell off held wires; returns False where no site within reach is free of them."""
    master = inst.getMaster()
    if master.getHeight() != row_height:
        return False
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]
    if any(net.getName() not in touched for net in nets):
        return False
    x0, y0 = inst.getLocation()
    width = master.getWidth()
    flipped = inst.getOrient() in ("MY", "R180")
    old = inst.getBBox()
    occupy(old.xMin(), old.yMin(), old.xMax(), old.yMax(), add=False)
    best = None
    for y in row_ys[bisect.bisect_left(row_ys, y0 - MOVE_ROWS * row_height):
                    bisect.bisect_right(row_ys, y0 + MOVE_ROWS * row_height)]:
        for row in row_at[y]:
            orient = {("R0", False): "R0", ("R0", True): "MY", ("MX", False): "MX", ("MX", True): "R180"}[
                (row.getOrient(), flipped)]
            origin = row.getBBox().xMin()
            first = max(origin, x0 - MOVE_REACH)
            first = origin + -(-(first - origin) // site_width) * site_width
            for x in range(first, min(row.getBBox().xMax() - width, x0 + MOVE_REACH) + 1, site_width):
                if (x, y) == (x0, y0) or not free(y, x, x + width):
                    continue
                key = (crossings(master, x, y, orient), abs(x - x0) + abs(y - y0))
                if best is None or key < best[0]:
                    best = (key, x, y, orient)
    # A site that no held wire crosses is best; failing one within reach, a site that fewer cross than the cell's own.
    if best is None or (best[0][0] > 0 and best[0][0] >= crossings(master, x0, y0, inst.getOrient())):
        occupy(old.xMin(), old.yMin(), old.xMax(), old.yMax())
        return False
    _, x, y, orient = best
    occupy(x, y, x + width, y + master.getHeight())
    entry = plan["moves"].setdefault(inst.getName(), {"from": [x0, y0, inst.getOrient()], "count": 0,
                                                       "master": master.getName(), "reasons": []})
    entry["to"] = [x, y, orient]
    entry["count"] += 1
    entry["reasons"].append(reason)
    info(f"moved {inst.getName()} ({master.getName()}) from ({x0 / 1000:.3f}, {y0 / 1000:.3f}) to "
         f"({x / 1000:.3f}, {y / 1000:.3f}) {orient}: {reason}")
    return True


def guides_from_wire(net, wire):
    """A released net's guides: the global-routing cells of its old wires and their neighbours, layer by layer."""
    segments, vias, patches = wire_shapes(wire)
    boxes = set()
    for layer, *box in segments + patches:
        boxes.add((layer.getName(), layer.getName(), gcell_box(*box), False))
    for via, x, y in vias:
        bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
        boxes.add((bottom, top, gcell_box(x, y, x, y), False))
        boxes.add((top, top, gcell_box(x, y, x, y), False))
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            continue
        box = iterm.getBBox()
        boxes.add(("M1", "M2", gcell_box(box.xMin(), box.yMin(), box.xMax(), box.yMax()), True))
    net.clearGuides()
    add_guides(net, sorted(boxes))


# ROUTE
# The router's options are those of the flow's route step for this platform.
drc_report = reports / f"{args.prefix}_route_drc.rpt"
route_log = reports / f"{args.prefix}_route.log"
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
            found.append([line.strip(), set(), None, False, None])
        elif line.strip().startswith("srcs:") and found:
            found[-1][1] |= names_in(line.replace("net:", " ").replace("iterm:", " "))
            found[-1][3] |= "obstruction:" in line
        elif line.strip().startswith("bbox") and found:
            numbers = [round(float(number) * unit) for number in re.findall(r"-?[0-9]+\.?[0-9]*", line)[:4]]
            found[-1][2] = numbers if len(numbers) == 4 else None
            layer = re.search(r"on Layer (\S+)", line)
            found[-1][4] = layer.group(1) if layer else None
    if any(box is None for _, _, box, _, _ in found):
        raise SystemExit(f"[ERROR ECO-ROUTE] a violation in {path} has no box")
    return found


NEAR = 100
MAX_MOVES = 2
move_count = {name: entry["count"] for name, entry in plan["moves"].items()}


def within(box, x1, y1, x2, y2, reach):
    return (box.xMin() - reach <= x2 and x1 <= box.xMax() + reach
            and box.yMin() - reach <= y2 and y1 <= box.yMax() + reach)


def culprits(sources, box):
    """The ECO's cells with a pin on one of a violation's routed nets within NEAR of it."""
    found = {}
    for name in sources:
        if name not in routed:
            continue
        for iterm in block.findNet(name).getITerms():
            inst = iterm.getInst()
            if inst.getName() in changed_cells and within(iterm.getBBox(), *box, NEAR):
                found[inst.getName()] = inst
    return [found[name] for name in sorted(found)]


moved_in = set()


def release_held(names, reason):
    """Released nets become regular again with their old wires, which the router may keep or change, and guides
    over the cells of those wires: the repair stage's global routes of untouched nets need not reach their pins
    (run dev-2 stopped on 14 of 15 released nets with DRT-0218)."""
    for name in sorted(names):
        net = held.pop(name)
        release(net)
        try:
            copy_wire(start.findNet(name).getWire(), net)
        except ValueError as why:
            fail(f"giving released net {name} its wires back: {why}")
        guides_from_wire(net, net.getWire())
        routed[name] = reason


def decide(found, reason):
    """Acts on violations: one at a pin of the ECO's cells moves that cell; the others release the held nets that they
    name or overlap, where the ECO displaced them. Returns the count of cells moved and the nets to release. (Run
    dev-3 widened the guides of a new net at the pin of an unchanged cell instead, in two attempts, and the violation
    stayed; releasing within a window of 1 um took 42 nets at two violations.)"""
    moved, names = 0, set()
    for kind, sources, box, _, _ in found:
        kind = kind.split(":", 1)[1].strip()
        cells = [inst for inst in culprits(sources, box) if move_count.get(inst.getName(), 0) < MAX_MOVES]
        done = False
        for inst in cells:
            if inst.getName() in moved_in:
                done = True
            elif move(inst, f"{kind} at its pin, {reason}"):
                move_count[inst.getName()] = move_count.get(inst.getName(), 0) + 1
                moved_in.add(inst.getName())
                moved += 1
                done = True
        if done:
            continue
        x1, y1, x2, y2 = box
        names |= sources | nets_near(x1, y1, x2, y2)
    outside = sorted((names & set(held)) - displaced)
    if outside:
        info(f"attempt {attempt}: {len(outside)} held nets by the violations lie out of reach of the ECO's cells and "
             f"stay, first {outside[0]}")
    return moved, (names & set(held) & displaced) - set(routed)


def place_moved(name, entry):
    x, y, orient = entry["to"]
    for receiver in (block.findInst(name), target.findInst(name)):
        # The orientation first: setOrient keeps the origin, so that after setLocation it would shift the cell.
        receiver.setOrient(orient)
        receiver.setLocation(x, y)
        receiver.setPlacementStatus("PLACED")


# KEEP-OFF BOXES
# Where neither a move nor a release is left for a violation or a marker, the next attempts draw an obstruction over
# it, KEEP_OFF beyond its box on its layer, so that the new wire must route clear of that spot, and the held wire
# stays as it is. (Run dev-5: the check's last marker lay between a new net and a held one out of reach of the ECO's
# cells.)
KEEP_OFF = 30
plan.setdefault("keepoff", [])


def keep_off(found, reason):
    """Adds a keep-off box for each violation on a routed net; returns how many are new."""
    added = 0
    for kind, sources, box, _, layer in found:
        if layer is None or tech.findLayer(layer) is None or not sources & set(routed):
            continue
        x1, y1, x2, y2 = box
        entry = [layer, x1 - KEEP_OFF, y1 - KEEP_OFF, x2 + KEEP_OFF, y2 + KEEP_OFF]
        if entry not in plan["keepoff"]:
            plan["keepoff"].append(entry)
            added += 1
            info(f"keep-off box on {layer} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}): "
                 f"{kind.split(':', 1)[1].strip()}, {reason}")
    return added


# THE CHECK'S MARKERS
# Markers that the check of the last attempt's database found (VERIFYING above) are acted on as the router's own.
if plan.get("verify"):
    report = Path(plan.pop("verify"))
    found = violations(report)
    if found is None:
        fail(f"no report {report} of the check of the last attempt")
    before = {name: tuple(entry["to"]) for name, entry in plan["moves"].items()}
    moved, names = decide(found, f"marker of the check after attempt {attempt - 1}")
    for name in names:
        plan["release"][name] = f"near a marker of the check after attempt {attempt - 1}"
    info(f"attempt {attempt}: the check's {len(found)} markers moved {moved} ECO cells and release {len(names)} held "
         f"nets" + (f": {', '.join(sorted(names))}" if names else ""))
    if not moved and not names and not keep_off(found, f"marker of the check after attempt {attempt - 1}"):
        fail(f"attempt {attempt}: nothing to change for the {len(found)} markers of the check ({report})")
    for name, entry in plan["moves"].items():
        if before.get(name) != tuple(entry["to"]):
            place_moved(name, entry)
    plan_path.write_text(json.dumps(plan, indent=1, sort_keys=True))

# THE PLAN'S GUIDES AND RELEASES
# A moved cell's nets get guides over the span from its site in the DEF to its new one; a released net, guides over
# its old wires.
for name, entry in plan["moves"].items():
    inst = block.findInst(name)
    x, y, _ = entry["from"]
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    new = inst.getBBox()
    span = (min(x, new.xMin()), min(y, new.yMin()), max(x + width, new.xMax()), max(y + height, new.yMax()))
    for iterm in inst.getITerms():
        if iterm.getSigType() not in SUPPLY and iterm.getNet() is not None:
            add_guides(iterm.getNet(), span_guides(span))


release_held(set(plan["release"]) & set(held), "")
routed.update(plan["release"])


# MIRRORED HELD METAL
# Every held shape on M2 and M3 within one global-routing cell of a guide (on any layer) of a net to route becomes an
# obstruction of its layer as well, so that the router checks corner spacing against it (see the top of this file).
# The obstructions stand in the scratch session only. (Run dev-5 mirrored only near guides on the shape's own layer:
# the check of its database found 8 corner-spacing pairs, each where the new net ran on M3 two to 23 cells from its
# M3 guides.) Obstructions are rectangles, not the held net's merged shape, so a rectangle's corner inside that shape
# can raise a false marker; the check of the routed database judges those (VERIFYING above).
near_cells = set()
grid_x, grid_y = gcells
for name in routed:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        i1 = max(bisect.bisect_right(grid_x, box.xMin()) - 2, 0)
        i2 = min(bisect.bisect_left(grid_x, box.xMax()) + 1, len(grid_x) - 1)
        j1 = max(bisect.bisect_right(grid_y, box.yMin()) - 2, 0)
        j2 = min(bisect.bisect_left(grid_y, box.yMax()) + 1, len(grid_y) - 1)
        near_cells.update((i, j) for i in range(i1, i2 + 1) for j in range(j1, j2 + 1))
mirrored = 0
for name in held:
    for layer, x1, y1, x2, y2 in mirror_boxes[name]:
        i1, i2 = bisect.bisect_right(grid_x, x1) - 1, bisect.bisect_right(grid_x, x2) - 1
        j1, j2 = bisect.bisect_right(grid_y, y1) - 1, bisect.bisect_right(grid_y, y2) - 1
        if any((i, j) in near_cells for i in range(i1, i2 + 1) for j in range(j1, j2 + 1)):
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            mirrored += 1
info(f"{mirrored} held shapes on {' and '.join(MIRROR_LAYERS)} in {len(near_cells)} global-routing cells near the "
     f"nets to route drawn as obstructions as well")
for layer, x1, y1, x2, y2 in plan["keepoff"]:
    odb.dbObstruction_create(block, tech.findLayer(layer), x1, y1, x2, y2)
if plan["keepoff"]:
    info(f"{len(plan['keepoff'])} keep-off boxes drawn as obstructions")


drc_report.unlink(missing_ok=True)
# The first attempt ends at pass 4: its violations at the pins of new cells under held wires stay until the cells
# move, and in run dev-5 the fifth pass (the first of stubborn tiles) grew from 22 to 48 GB on 84 of them and was
# killed. Later attempts run to pass 8 (in dev-5 the violations went from 15 at pass 4 to 1 at pass 5), the last to
# --end-iteration.
end_iteration = (args.end_iteration if attempt == args.attempts
                 else args.first_end_iteration if attempt == 1 else args.middle_end_iteration)
command = (f"tee -file {route_log}.{attempt} {{detailed_route -output_drc {drc_report} "
           f"-droute_end_iter {end_iteration} -verbose 1 -drc_report_iter_step 5}}")
info(f"detailed route, attempt {attempt}: {len(plan['moves'])} ECO cells moved and {len(plan['release'])} held nets "
     f"released by earlier attempts")
error = tcl(command)
log = Path(f"{route_log}.{attempt}").read_text() if Path(f"{route_log}.{attempt}").is_file() else ""
moved = 0
names = set()
found = []
if error:
    lines = [line for line in log.splitlines() + error.splitlines() if "DRT-1231" in line]
    names = set().union(*(names_in(line) for line in lines)) if lines else set()
    if not names:
        fail(f"detailed route stopped: {error}")
    reason = f"pin without access point (DRT-1231) in attempt {attempt}"
    for line in lines:
        for word in re.findall(r"[^\s(),:]+", line):
            iterm = block.findITerm(word.strip("'\""))
            inst = iterm.getInst() if iterm is not None else None
            if inst is not None and inst.getName() in changed_cells \
                    and move_count.get(inst.getName(), 0) < MAX_MOVES and move(inst, reason):
                move_count[inst.getName()] = move_count.get(inst.getName(), 0) + 1
                moved += 1
                names -= {it.getNet().getName() for it in inst.getITerms() if it.getNet() is not None}
    names -= set(routed)
else:
    found = violations(drc_report)
    if found is None:
        fail(f"the router wrote no report {drc_report}")
    info(f"attempt {attempt}: {len(found)} violations after the last pass")
    if found:
        drc_report.rename(f"{drc_report}.{attempt}")
    # Violations against mirrored held metal alone may be false (see MIRRORED HELD METAL): where only those are left,
    # the check of the routed database judges them before anything moves.
    if found and all(mirror and not (sources & set(held)) for _, sources, _, mirror, _ in found):
        info(f"attempt {attempt}: each violation left lies against mirrored held metal alone; the check of the routed "
             f"database judges them")
        found = []
    elif found:
        moved, names = decide(found, f"violation after the last pass of attempt {attempt}")
        reason = f"near a violation after the last pass of attempt {attempt}"
if error or found:
    for name in names:
        plan["release"][name] = reason
    info(f"attempt {attempt}: {moved} ECO cells to move, {len(names)} held nets to release"
         + (f": {', '.join(sorted(names))}" if names else ""))
    if attempt == args.attempts:
        fail(f"the last attempt ended with violations ({reason})")
    if not names and not moved and (error or not keep_off(found, f"violation after attempt {attempt}")):
        fail(f"attempt {attempt}: nothing to change for the violations left, and a route with the same inputs would "
             f"end as this one did")
    plan_path.write_text(json.dumps(plan, indent=1, sort_keys=True))
    sys.exit(AGAIN)

unrouted = [name for name in routed if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets left without wires, first {unrouted[0]}")
error = tcl(f"check_antennas -report_file {reports / (args.prefix + '_route_antennas.log')}")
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

with open(results / f"{args.prefix}_route_nets.tsv", "w") as table:
    table.write("# Written by eco/eco_route.py: each net that the ECO's route routed, and why.\n")
    for name in sorted(routed):
        table.write(f"{name}\t{routed[name]}\n")
with open(results / f"{args.prefix}_route_moves.tsv", "w") as table:
    table.write("# Written by eco/eco_route.py: each ECO cell that the route moved off held wires (um), and why.\n")
    table.write("instance\tmaster\tfrom_x\tfrom_y\tto_x\tto_y\torient\treason\n")
    for name, entry in sorted(plan["moves"].items()):
        (x0, y0, _), (x, y, orient) = entry["from"], entry["to"]
        table.write(f"{name}\t{entry['master']}\t{x0 / 1000:.3f}\t{y0 / 1000:.3f}\t{x / 1000:.3f}\t{y / 1000:.3f}\t"
                    f"{orient}\t{'; '.join(entry['reasons'])}\n")
released = sum(reason != "touched" for reason in routed.values())
odb.write_db(target_db, str(results / f"{args.prefix}_route.odb"))
info(f"wrote {results / (args.prefix + '_route.odb')}: {changed} nets with new wires ({len(touched)} touched, "
     f"{released} released), {len(held)} nets held, {restored} of them restored; {len(plan['moves'])} ECO cells moved")
sys.exit(VERIFY)
