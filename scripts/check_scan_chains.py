import argparse
import random
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_sim as sim

CHAINS = 16
CORE_CHAINS = 13            # chains 0 to 12 on core_clk, 13 to 15 on pkt_clk
CHAIN_LIMIT = 800
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")


def load(path):
    if not Path(path).is_file():
        sim.fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def plain(inst):
    """The name as a netlist gives it: odb escapes the brackets."""
    return inst.getName().replace("\\", "")


def output_net(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return pins[0].getNet() if pins else None


# TRACING
def sinks(net, inverted=0, seen=None):
    """Input pins and output ports that a net reaches through buffers and inverters, each with its inversion."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [(bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if PASS_THROUGH.match(master):
            found += sinks(output_net(iterm.getInst()), inverted ^ master.startswith("INV"), seen)
        else:
            found.append((iterm, inverted))
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        source = drivers and (drivers[0].findITerm("CLK") or drivers[0].findITerm("A"))
        net = source.getNet() if source else None
    return None


def trace(block, index, problems):
    """The chain's flops in shift order, each with the inversions on its SI net, and the inversion to scan_out."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    inverted = 0
    visited = set()
    while True:
        found = sinks(net)
        hops = [(iterm.getInst(), inverted) for iterm, inverted in found if isinstance(iterm, odb.dbITerm)
                and iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst())]
        if len(hops) != 1:
            break
        inst, inverted = hops[0]
        if inst.getName() in visited:
            problems.append(f"chain {index} returns to {inst.getName()}")
            return chain, 0
        visited.add(inst.getName())
        chain.append((inst, inverted))
        net = inst.findITerm("QN").getNet()
    if len(hops) > 1:
        problems.append(f"chain {index} forks after {len(chain)} flops")
    ends = [inverted for bterm, inverted in found if isinstance(bterm, odb.dbBTerm)
            and bterm.getName() == f"scan_out[{index}]"]
    if not ends:
        problems.append(f"chain {index} does not reach scan_out[{index}] after {len(chain)} flops")
    return chain, ends[0] if ends else 0


# STRUCTURE
def check_structure(block):
    flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
    others = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    problems = [f"{len(others)} flops without scan, first {others[0]}"] if others else []
    chains = []
    covered = set()
    for index in range(CHAINS):
        chain, out_inverted = trace(block, index, problems)
        clock = "core_clk" if index < CORE_CHAINS else "pkt_clk"
        strays = [inst.getName() for inst, _ in chain if clock_port(inst) != clock]
        print(f"chain {index:2d} {clock:8s} {len(chain):4d} flops, {sum(inverted for _, inverted in chain)} inverting "
              f"hops, last {plain(chain[-1][0]) if chain else 'none'}")
        if strays:
            problems.append(f"chain {index} holds {len(strays)} flops off {clock}, first {strays[0]}")
        if len(chain) > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {len(chain)} flops, over {CHAIN_LIMIT}")
        if chain and "meta_q" in chain[-1][0].getName():
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1][0].getName()}")
        covered |= {inst.getName() for inst, _ in chain}
        chains.append((chain, out_inverted))
    if flops - covered:
        problems.append(f"{len(flops - covered)} scan flops in no chain, first {sorted(flops - covered)[0]}")
    core = sum(len(chain) for chain, _ in chains[:CORE_CHAINS])
    pkt = sum(len(chain) for chain, _ in chains[CORE_CHAINS:])
    print(f"{len(flops)} scan flops, {core} in the core_clk chains and {pkt} in the pkt_clk chains")
    return chains, problems


# SHIFT SIMULATION
# A random pattern fills every chain and is shifted out again. After each edge every flop's QN must hold the bit
# that entered its chain as many edges before as its position in the database's order, so a swapped pair shows,
# and each bit must leave at scan_out exactly its chain's length after it went in.
def write_patterns(chains, folder):
    span = max(len(chain) for chain, _ in chains)
    cycles = 2 * span
    generator = random.Random(1)
    stimulus = [[generator.randrange(2) for _ in range(cycles)] for _ in range(CHAINS)]
    expected = [[0] * cycles for _ in range(CHAINS)]
    checked = [[0] * cycles for _ in range(CHAINS)]
    names = []
    probes = ["task automatic check_probes(input int t);"]
    for index, (chain, out_inverted) in enumerate(chains):
        # QN of flop k after an edge is the scan_in bit of k edges before, XOR sense
        sense = 0
        for position, (inst, inverted) in enumerate(chain):
            sense ^= inverted ^ 1
            pin = "dut.\\" + plain(inst) + " .QN"
            probes.append(f"  if (t >= {position} && {pin} !== (stimulus[t - {position}][{index}] ^ 1'b{sense})) "
                          f"report_probe({len(names)}, t, {pin});")
            names.append((plain(inst), index, position))
        for edge in range(len(chain) - 1, cycles) if chain else []:
            expected[index][edge] = stimulus[index][edge - len(chain) + 1] ^ sense ^ out_inverted
            checked[index][edge] = 1
    probes.append("endtask")

    def rows(bits):
        return "".join("".join(str(bits[index][edge]) for index in reversed(range(CHAINS))) + "\n"
                       for edge in range(cycles))
    (folder / "scan_in.mem").write_text(rows(stimulus))
    (folder / "scan_out.mem").write_text(rows(expected))
    (folder / "scan_mask.mem").write_text(rows(checked))
    (folder / "scan_probes.svh").write_text("\n".join(probes) + "\n")
    return names, cycles


def simulate(chains, netlist, folder):
    names, cycles = write_patterns(chains, folder)
    print(f"shift simulation of {netlist}: {cycles} edges")
    sources = [Path(netlist).resolve(), sim.cell_models(folder)] + sim.macro_stubs(folder)
    output = sim.simulate(folder, "scan_shift_tb", sources + [sim.ROOT / "scripts/scan_shift_tb.sv"],
                          include=folder, defines=[f"SCAN_CYCLES={cycles}"], cwd=folder)
    problems = []
    for line in output.splitlines():
        match = re.match(r"probe (\d+) edge (\d+) got (\S+)", line)
        if match:
            name, index, position = names[int(match.group(1))]
            line = f"chain {index} position {position} ({name}) after edge {match.group(2)}: QN {match.group(3)}"
        if line.startswith(("chain", "scan_out", "compared")) and "mismatches 0" not in line:
            print(line)
        if re.search(r"mismatches [1-9]", line) or re.search(r" [1-9]\d* flop values wrong", line):
            problems.append(line)
    if "done" not in output.splitlines():
        problems.append("the shift simulation did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="stitched database, the reference for the chain order")
    parser.add_argument("--netlist", help="netlist to shift through; structure only when left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    block = load(args.database)
    print(f"database {args.database}")
    chains, problems = check_structure(block)
    if args.netlist and not problems:
        if not Path(args.netlist).is_file():
            sim.fail(f"no netlist {args.netlist}")
        problems += simulate(chains, args.netlist, folder)
    elif args.netlist:
        problems.append("shift simulation left out, because the chains are broken")
    for problem in problems:
        print(f"FAIL  {problem}")
    if not problems:
        print(f"PASS  {CHAINS} chains of at most {CHAIN_LIMIT} flops cover every scan flop"
              + (", and every bit shifts through in order" if args.netlist else ""))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
