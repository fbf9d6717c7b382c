#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# An ICG's CLK to GCLK arc comes three times: unconditional, and falling-only under two 'when' conditions. Where
# scan_en or an enable holds ENA + !ENA * SE at 1, OpenSTA takes the conditional arc and disables the unconditional
# one, so no rising edge passes the gate. Without the condition the falling arc is plain and the rising edge passes.
CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')
GATE = re.compile(r'^\s*cell \(ICG\w+\)', re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("libraries", nargs="+", type=pathlib.Path)
args = parser.parse_args()

args.out.mkdir(parents=True, exist_ok=True)
failed = False
for library in args.libraries:
    text = library.read_text()
    gates = len(GATE.findall(text))
    mended, count = CONDITION.subn(r"\1", text)
    if gates == 0 or count != gates:
        print(f"FAIL  {library}: {gates} clock gate cells, {count} conditional arcs made plain")
        failed = True
        continue
    (args.out / library.name).write_text(mended)
    print(f"PASS  {library.name}: {count} clock gate cells, CLK to GCLK falling arc made plain")
sys.exit(1 if failed else 0)
