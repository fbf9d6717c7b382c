#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KINDS = ("setup", "hold", "output_max", "output_min", "through_max", "through_min")
MODEL_KINDS = {
    "setup_rising": ("setup",),
    "hold_rising": ("hold",),
    "rising_edge": ("output_max", "output_min"),
    "combinational": ("through_max", "through_min"),
}
# Informational arcs on the clock pins, which no port check uses
IGNORED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--model", type=pathlib.Path, required=True)
parser.add_argument("--hold-model", type=pathlib.Path, required=True)
parser.add_argument("--flat", type=pathlib.Path, required=True)
parser.add_argument("--wrapper", type=pathlib.Path, required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--report", type=pathlib.Path, required=True)
args = parser.parse_args()


def measurements(path):
    found = {}
    lines = path.read_text().splitlines()
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in KINDS:
            sys.exit(f"FAIL  {args.label}: unparsed line in {path}: {line!r}")
        kind, port, clock, transition, value, other = fields
        try:
            value = float(value)
        except ValueError:
            sys.exit(f"FAIL  {args.label}: unparsed value in {path}: {line!r}")
        found.setdefault((kind, port, clock), {})[transition] = (value, other)
    if not found:
        sys.exit(f"FAIL  {args.label}: {path} holds no measurement")
    return found


def model_arcs(path):
    arcs = set()
    pin = None
    related = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, related = match.group(1), None
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            timing_type = match.group(1)
            if timing_type in IGNORED_TYPES:
                continue
            if timing_type not in MODEL_KINDS or pin is None or related is None:
                sys.exit(f"FAIL  {args.label}: {path}: arc {timing_type} of pin {pin} is not compared")
            for kind in MODEL_KINDS[timing_type]:
                # A combinational arc is measured at the output, from the input
                key = (kind, pin, related)
                arcs.add(key)
    if not arcs:
        sys.exit(f"FAIL  {args.label}: {path} has no port arc")
    return arcs


for path in (args.model, args.hold_model, args.flat, args.wrapper):
    if not path.is_file():
        sys.exit(f"FAIL  {args.label}: {path} is missing")
flat = measurements(args.flat)
wrapper = measurements(args.wrapper)
arcs = model_arcs(args.model)
# The wrapper's earliest arrivals come from the hold model, which must have the same arcs.
hold_arcs = model_arcs(args.hold_model)

# COMPARISON
# Each arc's difference is the model's value less the flat one, at the transition where the two differ most.
compared = []
for key in sorted(set(flat) & set(wrapper)):
    worst = None
    for transition in sorted(set(flat[key]) | set(wrapper[key])):
        if transition not in flat[key] or transition not in wrapper[key]:
            worst = (float("inf"), transition, flat[key].get(transition, (None, "-")), wrapper[key].get(transition, (None, "-")))
            break
        difference = wrapper[key][transition][0] - flat[key][transition][0]
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, transition, flat[key][transition], wrapper[key][transition])
    compared.append((key, worst))

flat_only = sorted(set(flat) - set(wrapper))
wrapper_only = sorted(set(wrapper) - set(flat))
untimed_arcs = sorted(arcs - set(wrapper))
unlisted = sorted(set(wrapper) - arcs)
misses = [(key, worst) for key, worst in compared if not abs(worst[0]) <= args.tolerance]
hold_differ = sorted(arcs ^ hold_arcs)

lines = [f"{args.label}: {len(compared)} arcs compared, {len(arcs)} arcs in the model, tolerance {args.tolerance} ps", ""]
lines.append(f"{'kind':<12} {'arcs':>5} {'worst ps':>10}  worst arc (transition, flat value, model value, flat path end)")
for kind in KINDS:
    group = [(key, worst) for key, worst in compared if key[0] == kind]
    if not group:
        lines.append(f"{kind:<12} {0:>5} {'-':>10}")
        continue
    key, worst = max(group, key=lambda item: abs(item[1][0]))
    difference, transition, (flat_value, flat_other), (model_value, _) = worst
    lines.append(f"{kind:<12} {len(group):>5} {difference:>+10.2f}  {key[1]} to {key[2]} ({transition}, "
                 f"{flat_value:.2f}, {model_value:.2f}, {flat_other})")
lines.append("")
for title, keys in (("in flat timing, not in the model", flat_only),
                    ("timed with the model, not in flat timing", wrapper_only),
                    ("model arcs without a timed path", untimed_arcs),
                    ("timed with the model, no arc listed in the Liberty file", unlisted),
                    ("arcs in one of the model and the hold model only", hold_differ)):
    lines.append(f"{title}: {len(keys)}")
    lines.extend(f"  {kind} {port} {clock}" for kind, port, clock in keys)
lines.append(f"misses over {args.tolerance} ps: {len(misses)}")
for key, (difference, transition, (flat_value, flat_other), (model_value, _)) in misses:
    lines.append(f"  MISS  {key[0]} {key[1]} {key[2]} {transition}: model {model_value} ps, flat {flat_value} ps, "
                 f"difference {difference:+.2f} ps, flat path end {flat_other}")

clean = not misses and not flat_only and not wrapper_only and not untimed_arcs and not unlisted and not hold_differ
verdict = "PASS" if clean else "FAIL"
summary = (f"{verdict}  {args.label}: {len(compared)} arcs compared, {len(misses)} misses over {args.tolerance} ps, "
           f"{len(flat_only)} flat only, {len(wrapper_only) + len(untimed_arcs) + len(unlisted)} model only, "
           f"{len(hold_differ)} in one model only")
lines.insert(0, summary)
args.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
