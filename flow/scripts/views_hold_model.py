#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", type=pathlib.Path)
parser.add_argument("arrivals", type=pathlib.Path)
parser.add_argument("library")
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

# ARRIVALS
# One line per output, clock port, clock edge and output transition: earliest and latest arrival in ps.
spread = {}
for line in args.arrivals.read_text().splitlines():
    fields = line.split("\t")
    try:
        port, clock, edge, transition = fields[:4]
        earliest, latest = float(fields[4]), float(fields[5])
    except (ValueError, IndexError):
        sys.exit(f"FAIL  {args.arrivals}: unparsed line {line!r}")
    if len(fields) != 6 or transition not in ("rise", "fall") or earliest > latest:
        sys.exit(f"FAIL  {args.arrivals}: bad line {line!r}")
    spread[(port, clock, edge, transition)] = earliest - latest
if not spread:
    sys.exit(f"FAIL  {args.arrivals} holds no arrival")

# TABLES
# Each clock-to-output delay table is moved by its output's earliest less its latest arrival. The transition tables
# and every other arc stay as write_timing_model wrote them.
text = args.model.read_text()
text, renamed = re.subn(r"^library \([^)]*\)", f"library ({args.library})", text, count=1, flags=re.MULTILINE)
if not renamed:
    sys.exit(f"FAIL  {args.model} has no library line")
lines = text.splitlines(keepends=True)
pin = related = kind = None
used = set()
moved = 0
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("([^"]+)"\)', line):
        pin, related, kind = match.group(1), None, None
    elif re.match(r"\s*timing\(\)", line):
        related, kind = None, None
    elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
        related = match.group(1)
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
        kind = match.group(1)
        if kind == "combinational" or kind.startswith("combinational_"):
            sys.exit(f"FAIL  {args.model}: combinational arc of {pin}, which has no earliest table here")
    elif match := re.match(r"\s*cell_(rise|fall)\(", line):
        if kind not in ("rising_edge", "falling_edge"):
            continue
        key = (pin, related, kind, match.group(1))
        if key not in spread:
            sys.exit(f"FAIL  {args.model}: no earliest arrival for {' '.join(key)}")
        for offset in range(1, 4):
            if values := re.match(r'(\s*values\(")([^"]*)("\).*)', lines[number + offset], re.DOTALL):
                break
        else:
            sys.exit(f"FAIL  {args.model}: no values in cell_{match.group(1)} of {pin} to {related}")
        shifted = ",".join(f"{float(value) + spread[key]:.5f}" for value in values.group(2).split(","))
        lines[number + offset] = f"{values.group(1)}{shifted}{values.group(3)}"
        used.add(key)
        moved += 1
if not moved:
    sys.exit(f"FAIL  {args.model} has no clock-to-output table")
unused = sorted(set(spread) - used)
args.out.write_text("".join(lines))
largest = max(-spread[key] for key in used)
print(f"PASS  {args.out}: {moved} clock-to-output tables moved to the earliest arrival (up to {largest:.1f} ps), "
      f"{len(unused)} arrivals without an arc{': ' + ' '.join(unused[0]) if unused else ''}")
