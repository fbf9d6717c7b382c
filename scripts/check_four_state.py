import argparse
import sys
from pathlib import Path

import check_sim as sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist; the RTL when left out")
parser.add_argument("--patch", help="change to a copy of the RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if args.netlist:
    if not Path(args.netlist).is_file():
        sim.fail(f"no netlist {args.netlist}")
    design = [Path(args.netlist), sim.cell_models(out)]
    print(f"design: {args.netlist} with the kit's cell models")
else:
    design = sim.rtl_verilog(out / "rtl", args.patch) + [sim.cell_models(out)]
    print("design: RTL after Yosys proc" + (f", changed by {args.patch}" if args.patch else ""))

output = sim.simulate(out, "four_state_tb", design + sim.macro_models(out) + [sim.ROOT / "scripts/four_state_tb.sv"])
warnings = [line for line in output.splitlines() if line.startswith("warning:")]
print("\n".join(line for line in output.splitlines() if not line.startswith("warning:")))
if warnings:
    print(f"{len(warnings)} macro accesses with an unknown address or write enable, first: {warnings[0]}")
verdicts = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
sys.exit(0 if len(verdicts) == 1 and verdicts[0].startswith("PASS") else 1)
