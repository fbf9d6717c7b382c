import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import check_sim as sim

LIMIT = 8       # core cycles from the byte register to out_record

parser = argparse.ArgumentParser()
parser.add_argument("--stimulus", required=True)
parser.add_argument("--patch", help="change to a copy of the RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if not Path(args.stimulus).is_file():
    sim.fail(f"no stimulus {args.stimulus}")

# BUILD
# Verilator takes the clock gate from the kit's model with its latch primitive, and the macros from the
# corrected fakeram models.
rtl = sim.rtl_copy(out / "rtl", args.patch)
cells = sim.cell_models(out).read_text()
gate = "\n".join(re.search(pattern, cells, re.S | re.M).group(0) for pattern in
                 (r"^primitive altos_latch\b.*?^endprimitive", r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule"))
(out / "clock_gate_cell.v").write_text("`timescale 1ns/10ps\n" + gate + "\n")
sources = rtl + [out / "clock_gate_cell.v"] + sim.macro_models(out) + [sim.ROOT / "scripts/latency_tb.sv"]
sim.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "latency_tb", "-Mdir", str(out / "obj"), "-o", "latency_tb"] + [str(path) for path in sources],
        1800, out / "build.log")
output = sim.run([str(out / "obj/latency_tb"), f"+stimulus={Path(args.stimulus).resolve()}"], 600, out / "run.log")
if not any(line.startswith("done") for line in output.splitlines()):
    sim.fail("the run did not finish: " + " ".join(line for line in output.splitlines() if line.startswith("stopped")))

# EVENTS
bytes_seen = defaultdict(list)      # lane: [(cycle, context, offset, last)]
records = defaultdict(list)         # lane: [(cycle, record)]
for line in output.splitlines():
    fields = line.split()
    if fields and fields[0] == "byte":
        lane, cycle, context, offset, last = map(int, fields[1:])
        bytes_seen[lane].append((cycle, context, offset, last))
    elif fields and fields[0] == "record":
        records[int(fields[1])].append((int(fields[2]), int(fields[4], 16)))

# MATCHING
# Records leave in byte order, so a match record belongs to a byte at or after the previous record's byte with the
# same context and offset. The older of two records on a packet's last byte has last clear, and an end record sits on
# the last byte with last set. A cut record follows the last byte that its packet scanned, a byte without the last
# flag. It has no fixed latency, so it is checked for order alone: no later record may belong to that byte or an
# earlier one. An earlier packet of the same flow can repeat a key on a byte without a record. Such a record is timed
# only where a single byte fits; otherwise it must at least allow the fixed latency that the others show.
def fits(byte_last, record):
    last = (record >> 29) & 1
    count = (record >> 27) & 3
    cut = count == 0 and (record >> 14) & 1
    if cut:
        return last and not byte_last
    if count == 0:
        return last and byte_last
    return last == byte_last or (byte_last and count >= 2)


latencies = []
ambiguous = []
cuts = 0
endings = 0
for lane in sorted(records):
    position = 0
    cut_at = -1
    ended = set()
    for cycle, record in records[lane]:
        if record >> 31:
            continue
        key = ((record >> 19) & 0xFF, record & 0x3FFF)
        candidates = [index for index in range(position, len(bytes_seen[lane]))
                      if bytes_seen[lane][index][0] < cycle and bytes_seen[lane][index][1:3] == key
                      and fits(bytes_seen[lane][index][3], record)]
        if not candidates:
            sim.fail(f"lane {lane} record {record:08x} at cycle {cycle} has no byte")

        # one-byte packets of a flow repeat their key, so a record with last takes the first byte not yet ended
        if (record >> 29) & 1 and any(index not in ended for index in candidates):
            candidates = [index for index in candidates if index not in ended]
        if candidates[0] <= cut_at:
            sim.fail(f"lane {lane} record {record:08x} at cycle {cycle} follows the cut record of its packet")
        position = candidates[0]
        if (record >> 27) & 3 == 0 and (record >> 14) & 1:
            cuts += 1
            cut_at = position
            continue
        if (record >> 29) & 1:
            ended.add(position)
        choices = {cycle - bytes_seen[lane][index][0] for index in candidates}
        if len(candidates) == 1:
            latencies.extend(choices)
        else:
            ambiguous.append((lane, record, cycle, choices))

    # every last byte ends in one record with last
    last_bytes = {index for index, seen in enumerate(bytes_seen[lane]) if seen[3]}
    if last_bytes - ended:
        index = min(last_bytes - ended)
        sim.fail(f"lane {lane} byte at cycle {bytes_seen[lane][index][0]} (context {bytes_seen[lane][index][1]}, "
                 f"offset {bytes_seen[lane][index][2]}) ends its packet but no record with last came for it")
    endings += len(last_bytes)

scanned = sum(len(seen) for seen in bytes_seen.values())
total = sum(len(seen) for seen in records.values())
print(f"stimulus {args.stimulus}" + (f", RTL changed by {args.patch}" if args.patch else ""))
print(f"{scanned} bytes scanned, {total} records, {len(latencies)} match records timed on a single byte")
print(f"{endings} last bytes, each with its record with last; {cuts} cut records in order")
if not latencies:
    sim.fail("no match record was timed")
low, high = min(latencies), max(latencies)
histogram = ", ".join(f"{value}: {latencies.count(value)}" for value in sorted(set(latencies)))
print(f"byte register to out_record: min {low}, max {high} core cycles ({histogram})")
misfits = [(lane, record, cycle) for lane, record, cycle, choices in ambiguous if high not in choices]
print(f"{len(ambiguous)} match records with several candidate bytes, {len(misfits)} of them without one at {high}")
for lane, record, cycle in misfits[:5]:
    print(f"lane {lane} record {record:08x} at cycle {cycle}")
if misfits or low != high or high > LIMIT:
    sim.fail(f"latency from the lane buffer exit must be fixed and at most {LIMIT} cycles")
print(f"PASS  latency fixed at {high} cycles, limit {LIMIT}")
