#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("pin")
parser.add_argument("related")
parser.add_argument("timing_type")
parser.add_argument("factor", type=float)
args = parser.parse_args()

# The arc's group runs from its timing() line to the next one or to the pin's end.
lines = args.model.read_text().splitlines(keepends=True)
pin = related = None
start = None
arcs = []
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("([^"]+)"\)', line):
        pin = match.group(1)
    elif re.match(r"\s*timing\(\)", line):
        start, related = number, None
    elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
        related = match.group(1)
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
        if (pin, related, match.group(1)) == (args.pin, args.related, args.timing_type):
            arcs.append(start)
if len(arcs) != 1:
    sys.exit(f"{args.model}: {len(arcs)} arcs {args.timing_type} of {args.pin} to {args.related}")

scaled = 0
depth = 0
for number in range(arcs[0], len(lines)):
    line = lines[number]
    if match := re.match(r'(\s*values\(")([^"]*)("\).*)', line, re.DOTALL):
        values = ",".join(f"{float(value) * args.factor:.5f}" for value in match.group(2).split(","))
        lines[number] = f"{match.group(1)}{values}{match.group(3)}"
        scaled += 1
    depth += line.count("{") - line.count("}")
    if depth == 0 and number > arcs[0]:
        break
if not scaled:
    sys.exit(f"{args.model}: no table in arc {args.timing_type} of {args.pin} to {args.related}")
args.out.write_text("".join(lines))
print(f"{args.out}: {scaled} tables of {args.timing_type} {args.pin} to {args.related} scaled by {args.factor}")
