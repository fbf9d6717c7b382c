import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser(description="Write the trial top's netlist from the block's abstract.")
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", default="match_slice")
parser.add_argument("--top", default="trial_top")
parser.add_argument("--instances", nargs="+", default=["u0", "u1"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# SIGNAL PINS OF THE ABSTRACT
pins = {}
name = None
in_macro = False
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:2] == ["MACRO", args.cell]:
            in_macro = True
        elif in_macro and words[:1] == ["PIN"]:
            name = words[1]
        elif in_macro and name and words[:1] == ["DIRECTION"]:
            pins[name] = {"direction": words[1].lower()}
        elif in_macro and name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            del pins[name]
        elif in_macro and words[:2] == ["END", name]:
            name = None
        elif in_macro and words[:2] == ["END", args.cell]:
            break
if not pins:
    raise SystemExit(f"no signal pins of {args.cell} in {args.lef}")

# BUSES
buses = defaultdict(list)
for pin, data in pins.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        buses[match[1]].append(int(match[2]))
    else:
        buses[pin] = []
for bus, bits in buses.items():
    if bits and sorted(bits) != list(range(len(bits))):
        raise SystemExit(f"bus {bus} has gaps: {sorted(bits)}")


def direction(bus):
    return pins[f"{bus}[0]" if buses[bus] else bus]["direction"]


def width(bus):
    return f"[{len(buses[bus]) - 1}:0] " if buses[bus] else ""


# NETLIST
ports = [f"{instance}_{bus}" for instance in args.instances for bus in sorted(buses)]
with open(args.out, "w") as out:
    out.write(f"module {args.top} (\n  " + ",\n  ".join(ports) + "\n);\n")
    for instance in args.instances:
        for bus in sorted(buses):
            out.write(f"  {direction(bus)} {width(bus)}{instance}_{bus};\n")
    for instance in args.instances:
        connections = ",\n    ".join(f".{bus}({instance}_{bus})" for bus in sorted(buses))
        out.write(f"\n  {args.cell} {instance} (\n    {connections}\n  );\n")
    out.write("endmodule\n")

print(f"{args.out}: {args.top} with {len(args.instances)} x {args.cell}, "
      f"{len(pins)} signal pins each, {len(pins) * len(args.instances)} ports")
