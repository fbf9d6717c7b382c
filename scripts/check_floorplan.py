import argparse
import re
import sys

import odb

# The specification's targets, and the tolerances that this check allows.
UTILIZATION = 52.0          # percent, standard cells and taps over the core less the macros
UTILIZATION_TOLERANCE = 1.0
ASPECT = 4.0                # core width over height
ASPECT_TOLERANCE = 0.4
DIE = (316.224, 82.08)      # um, fixed at RTL freeze
CORE_MARGIN = 2.16          # um on every side
TOP_LAYER = 7               # signal routing on M1 to M7
CHAINS = {"core_clk": 13, "pkt_clk": 3}
CHAIN_LIMIT = 800
HALO = 2.0                  # um kept free along each macro's pin edge
CHANNEL = (12.0, 14.0)      # um between the pin edges of a facing pair
SITE = 0.054                # snapping to the site grid may take one site off either figure
ORIENTATIONS = {"R0", "MY"}
WEST = ("*_clk", "*_rst_n", "scan_*")

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def pattern_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# SETTINGS
def check_settings(settings):
    lower = layer_number(settings.get("MIN_ROUTING_LAYER", ""))
    upper = layer_number(settings.get("MAX_ROUTING_LAYER", ""))
    check(lower is not None and upper is not None and 1 <= lower <= upper <= TOP_LAYER,
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
          f" within M1 to M{TOP_LAYER}")
    check(float(settings.get("FLOORPLAN_UTILIZATION", "nan")) == UTILIZATION,
          f"FLOORPLAN_UTILIZATION {settings.get('FLOORPLAN_UTILIZATION')} is {UTILIZATION:g}")
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    expected_core = [CORE_MARGIN, CORE_MARGIN, DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN]
    check(die == [0.0, 0.0, DIE[0], DIE[1]] and len(core) == 4
          and all(abs(a - b) < 1e-6 for a, b in zip(core, expected_core)),
          f"DIE_AREA {settings.get('DIE_AREA')} and CORE_AREA {settings.get('CORE_AREA')} are the fixed outline"
          f" {DIE[0]:g} x {DIE[1]:g} um with a {CORE_MARGIN:g} um core margin")
    check(int(settings.get("SCAN_CHAINS_CORE", -1)) == CHAINS["core_clk"]
          and int(settings.get("SCAN_CHAINS_PKT", -1)) == CHAINS["pkt_clk"],
          f"scan chains {settings.get('SCAN_CHAINS_CORE')} on core_clk and {settings.get('SCAN_CHAINS_PKT')}"
          f" on pkt_clk")
    check(0 < int(settings.get("SCAN_CHAIN_LIMIT", 0)) <= CHAIN_LIMIT,
          f"SCAN_CHAIN_LIMIT {settings.get('SCAN_CHAIN_LIMIT')} at most {CHAIN_LIMIT}")


# UTILIZATION AND OUTLINE
def check_start(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    margins = [microns(block, value) for value in (core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                                                     die.xMax() - core.xMax(), die.yMax() - core.yMax())]
    check(abs(microns(block, die.dx()) - DIE[0]) < 1e-6 and abs(microns(block, die.dy()) - DIE[1]) < 1e-6
          and all(abs(margin - CORE_MARGIN) < 1e-6 for margin in margins),
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, core margins "
          f"{', '.join(f'{margin:.3f}' for margin in margins)} um: the fixed outline")
    cells = sum(area(block, inst) for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = sum(area(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * cells / (width * height - macros)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"start utilization {utilization:.2f}% ({cells:.0f} um2 of cells and taps in "
          f"{width * height - macros:.0f} um2) within {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f} within {ASPECT:g} +- {ASPECT_TOLERANCE:g}")


# MACROS
def pin_edge(inst):
    """West or east: the edge of the placed macro that carries its signal pins."""
    master = inst.getMaster()
    xs = [box.xMin() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
          for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if inst.getOrient() == "MY":
        west = not west
    return "west" if west else "east"


def check_macros(block, legal):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    masters = sorted(inst.getMaster().getName() for inst in macros)
    check(masters.count("fakeram_256x64") == 12 and masters.count("fakeram7_256x34") == 1 and len(masters) == 13,
          f"{len(macros)} macros: 12 fakeram_256x64 and 1 fakeram7_256x34")
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    check(not bad, "macro orientations R0 or MY" + (": " + ", ".join(bad) if bad else ""))
    bottoms = {inst.getBBox().yMin() for inst in macros}
    check(len(bottoms) == 1, "macros in one row")

    halo = int((HALO - SITE) * block.getDbUnitsPerMicron())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    rows = [row.getBBox() for row in block.getRows()]
    intruders = []
    cut_rows = []
    short_halos = []
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        left, bottom, right, top = (inst.getHalo().xMin(), inst.getHalo().yMin(),
                                    inst.getHalo().xMax(), inst.getHalo().yMax()) if inst.getHalo() else (0, 0, 0, 0)
        if (left if edge == "west" else right) < halo - 1:
            short_halos.append(inst.getName())
        x0, x1 = (box.xMin() - halo + 1, box.xMin()) if edge == "west" else (box.xMax(), box.xMax() + halo - 1)
        for row in rows:
            if row.xMin() < x1 and x0 < row.xMax() and row.yMin() < box.yMax() and box.yMin() < row.yMax():
                cut_rows.append(f"a row by {inst.getName()}")
        for cell in cells if legal else []:
            other = cell.getBBox()
            if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < box.yMax() and box.yMin() < other.yMax():
                intruders.append(f"{cell.getName()} by {inst.getName()}")
    check(not short_halos, f"a halo of {HALO:g} um on every pin edge (less one site)" + (": " + ", ".join(short_halos) if short_halos else ""))
    check(not cut_rows, f"no row within {HALO:g} um of a pin edge (less one site)" + (f": {len(cut_rows)}, first {cut_rows[0]}" if cut_rows else ""))
    if legal:
        check(not intruders, f"no cell within {HALO:g} um of a pin edge (less one site)"
              + (f": {len(intruders)}, first {intruders[0]}" if intruders else ""))
    else:
        print("NOTE  cells not legalized yet: the keep-out is judged by the rows alone")

    # facing pairs: an MY table macro, its channel, an R0 table macro
    tables = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    widths = []
    for west, east in zip(tables[0::2], tables[1::2]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        widths.append(gap)
        check(pin_edge(west) == "east" and pin_edge(east) == "west" and CHANNEL[0] - SITE <= gap <= CHANNEL[1] + SITE,
              f"{west.getName()} and {east.getName()} face a {gap:.2f} um channel")
    context = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x34"]
    if context and len(tables) == 12:
        index = macros.index(context[0])
        check(index == 6 and context[0].getName().startswith("u_context"),
              f"context macro {context[0].getName()} between the pairs of the middle lane")
    return macros


# PINS
def check_pins(block, macros):
    die = block.getDieArea()
    spans = {}
    for inst in macros:
        match = re.match(r"g_lane\[(\d+)\]", inst.getName().replace("\\", ""))
        if match:
            box = inst.getBBox()
            low, high = spans.get(int(match.group(1)), (box.xMin(), box.xMax()))
            spans[int(match.group(1))] = (min(low, box.xMin()), max(high, box.xMax()))
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        sides = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                 "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        if any(pattern_match(name, pattern) for pattern in WEST):
            expected = "west"
        elif name.startswith("in_"):
            expected = "north"
        elif name.startswith("out_"):
            expected = "south"
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit // 64 if name.startswith("out_record") else bit // 2 if name.startswith("out_valid") else bit
            low, high = spans.get(lane, (die.xMin(), die.xMax()))
            if not (low <= box.xMin() and box.xMax() <= high):
                wrong.append(f"{name} outside lane {lane}")
        else:
            expected = "none"
        if not sides.get(expected):
            wrong.append(f"{name} not on the {expected} edge")
        layer = layer_number(boxes[0].getTechLayer().getName())
        if layer is None or layer > TOP_LAYER:
            wrong.append(f"{name} on {boxes[0].getTechLayer().getName()}")
    check(not wrong, "pins: ingress north, egress south below its lane, clocks, resets and scan west"
          + (f": {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))


# ROUTING LAYERS
def check_layers(block):
    high = set()
    for net in block.getNets():
        layers = []
        if net.getWire():
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layers.append(decoder.getLayer())
        layers += [box.getTechLayer() for swire in net.getSWires() for box in swire.getWires()]
        for layer in layers:
            number = layer_number(layer.getName()) if layer else None
            if number is not None and number > TOP_LAYER:
                high.add(net.getName())
    check(not high, f"no wires above M{TOP_LAYER}" + (": " + ", ".join(sorted(high)) if high else ""))


# SCAN CHAINS
def sinks(net, seen):
    """Input pins reached from a net, through buffers and inverters."""
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += sinks(out.getNet(), seen)
        else:
            found.append(iterm)
    return found


def ports_reached(net, seen):
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal():
                    found += ports_reached(out.getNet(), seen)
    return found


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return None


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop ({len(flops)} SDFH)" + (f": {len(plain)} are not" if plain else ""))
    port = block.findBTerm("scan_en")
    enable = port.getNet() if port else None
    enabled = {iterm.getInst().getName() for iterm in sinks(enable, set()) if iterm.getMTerm().getName() == "SE"}
    check(enabled >= set(flops), f"scan_en reaches every SE pin ({len(set(flops) - enabled)} missed)")

    tied = [name for name, inst in flops.items() if inst.findITerm("SI").getNet() is None
            or inst.findITerm("SI").getNet().getName() == "scan_tie_low"]
    if len(tied) == len(flops):
        check(False, "scan chains stitched (every scan input is still tied low)")
        return

    visited = set()
    counts = {clock: 0 for clock in CHAINS}
    problems = []
    for index in range(sum(CHAINS.values())):
        clock = "core_clk" if index < CHAINS["core_clk"] else "pkt_clk"
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        while True:
            hops = [iterm for iterm in sinks(net, set()) if iterm.getMTerm().getName() == "SI"
                    and iterm.getInst().getName() in flops]
            if len(hops) != 1:
                if len(hops) > 1:
                    problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            inst = hops[0].getInst()
            if inst.getName() in visited:
                problems.append(f"chain {index} revisits {inst.getName()}")
                break
            visited.add(inst.getName())
            chain.append(inst)
            if clock_of(inst) != clock:
                problems.append(f"chain {index} holds {inst.getName()} on {clock_of(inst)}")
            net = inst.findITerm("QN").getNet()
        reached = ports_reached(net, set()) if chain else []
        if f"scan_out[{index}]" not in reached:
            problems.append(f"chain {index} ({len(chain)} flops) does not end on scan_out[{index}]")
        if chain and "meta_q" in chain[-1].getName():
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
        if len(chain) > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {len(chain)} flops")
        counts[clock] += 1 if chain else 0
        print(f"      chain {index:2d} {clock:8s} {len(chain):4d} flops")
    missed = set(flops) - visited
    check(not problems and not missed and counts == CHAINS,
          f"{sum(counts.values())} chains of at most {CHAIN_LIMIT} flops cover every scan flop"
          + (f": {problems[:3]}" if problems else "") + (f", {len(missed)} flops in no chain" if missed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    args = parser.parse_args()

    check_settings(read_settings(args.settings))
    _, start = load(args.floorplan)
    check_start(start)
    _, placed = load(args.placed)
    macros = check_macros(placed, not args.global_placement)
    check_pins(placed, macros)
    check_layers(placed)
    check_chains(placed)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
