"""Compares two tables of scripts/trace_port_clock.tcl (base and ECO revision, same corner and SDC).

For each port register present in both: the change of its clock arrival, and the stage of its clock path whose own
delay (the change of its arrival less that of the stage before) changed most, if by more than --step ps, with the
net that the stage drives. Prints, per clock,
the spread of port-register arrivals in each revision and the largest changes, and per such stage the registers
behind it.

Run as: python3 scripts/compare_port_clock.py BASE.tsv ECO.tsv [--step PS] [--top N]
It fails when a table is missing, has a line it cannot read, or the two share no register.
"""
import argparse
import statistics
import sys
from collections import defaultdict


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line.startswith("register\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL  {path}:{number}: {len(fields)} fields, expected 4")
        name, clock, arrival, path = fields
        stages = []
        for item in path.split(" ") if path else []:
            driver, _, net = item.partition(":")
            pin, _, value = driver.rpartition("=")
            try:
                stages.append((pin, float(value), net))
            except ValueError:
                sys.exit(f"FAIL  {path}:{number}: cannot read stage {item}")
        rows[name] = (clock, float(arrival), stages)
    if not rows:
        sys.exit(f"FAIL  {path}: no register")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--step", type=float, default=0.5)
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()
base, eco = read(args.base), read(args.eco)
common = sorted(set(base) & set(eco))
if not common:
    sys.exit("FAIL  the tables share no register")
print(f"registers: base {len(base)}, ECO {len(eco)}, both {len(common)}")

by_clock = defaultdict(list)
first_change = defaultdict(list)
for name in common:
    clock, before, path_before = base[name]
    _, after, path_after = eco[name]
    by_clock[clock].append((after - before, name, before, after))
    # Each stage's own change: the change of its arrival less that of the stage before it (the register's clock pin
    # counts as the last stage). The stage whose own change is largest is where the register's change comes from.
    stage = "none over the step"
    previous = 0.0
    largest = args.step
    stages = [(pin, a, b, net) for (pin, a, net), (pin2, b, net2) in zip(path_before, path_after)]
    if [p for p, _, _ in path_before] != [p for p, _, _ in path_after]:
        stage = "clock paths differ"
    else:
        for pin, a, b, net in stages + [("clock pin", before, after, name)]:
            own = (b - a) - previous
            previous = b - a
            if abs(own) > largest:
                largest = abs(own)
                stage = f"{pin} driving {net}"
    first_change[(clock, stage)].append(after - before)

for clock, rows in sorted(by_clock.items()):
    before = [row[2] for row in rows]
    after = [row[3] for row in rows]
    mean_before, mean_after = statistics.mean(before), statistics.mean(after)
    print(f"{clock}: {len(rows)} port registers; mean {mean_before:.1f} -> {mean_after:.1f} ps; "
          f"furthest from mean {max(abs(v - mean_before) for v in before):.1f} -> "
          f"{max(abs(v - mean_after) for v in after):.1f} ps; "
          f"arrival change {min(r[0] for r in rows):+.1f} to {max(r[0] for r in rows):+.1f} ps")
    for change, name, old, new in sorted(rows, key=lambda row: -abs(row[0]))[:args.top]:
        print(f"  {change:+7.2f} ps  {name}  {old:.2f} -> {new:.2f}")
print("stage with the largest change of its own delay (over the step), with the registers behind it:")
for (clock, stage), changes in sorted(first_change.items(), key=lambda item: -len(item[1])):
    print(f"  {clock}  {len(changes):5d} registers  change {min(changes):+.2f} to {max(changes):+.2f} ps  {stage}")
