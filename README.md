# match_slice: bit-split Aho-Corasick literal match slice

`match_slice` scans payload bytes for one service group's 32 fast-pattern
literals and sends a 32-bit match record for every hit to the rule evaluator.
Three lanes each scan one flow at one byte per `core_clk` cycle (27 Gb/s at
1.125 GHz). In each lane four bit-split state machines, each with its own
256x64 table macro, consume two bits of every byte. Their partial match
vectors are ANDed with a per-literal offset window, and up to two hits per
byte are encoded and queued. A shared 256x34 context macro keeps the machine
states of 256 flows, so literals that span packets still match.
Configuration arrives in-band on ingress. The block is built on ASAP7 with
OpenROAD-flow-scripts and signed off flat as level `match_slice`.

![layout at global route, run full-1](runs/images/full_pass_1_grt.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Not signed off.** The first full pass (run full-1, RTL 1455284) reached
detailed routing with no global-route overflow, but the router had not
finished when these figures were taken, so no whole `signoff run` has been
made yet. The sign-off checks that need no routed layout pass: lock, design,
bench, coverage and mutants on the RTL, and size, structure, crossings,
equiv, rtl and gatesim on the placed netlist (`signoff run --only`).

The RTL is frozen at 1455284 (see RTL freeze in doc/plan.rst): die 316.22 x
82.08 um (core 311.90 x 77.76 um, 4.01:1), 51,134 cells after synthesis with
the 13 macros, 8,261.2 um2 of standard cells placed with taps, 51.74%
utilization at the floorplan. Later RTL changes need a reason from a report,
a review or a failing test.

Closed:
- Specification, interface, review table (first review and the three cases
  of the second review), reference model (147 tests) and the generated bench
  cases.
- RTL of every unit at full size (three lanes, 13 macros) and the
  self-checking testbench: 10 runs pass, coverage 99.7% of lines and 99.2%
  of branches, mutants 29 of 30 and 20 of 20 caught.
- Constraints for the `func` and `shift` modes. The flow from RTL to GDS is
  in `make`, each stage rerun only when its inputs' content changes:
  synthesis with scan flops, the designed floorplan and power grid, 16 scan
  chains stitched by location that end on flops set by reset, the
  trunk-and-arm clock trees, routing, fill and GDS. The stages from fill
  on have not run yet.
- Our own checks (four-state simulation, latency, SLVT share, hold-buffer
  area, utilization, scan chains with a shift simulation, clock arrival by
  group), each seen to fail on a bad input (`make checks-bad`).

Open (figures in runs/full_pass_1.rst):
- Detailed routing, fill, GDS and the whole `signoff run` of full-1. The
  router converges too slowly: 23,960, 4,690 and 3,659 violations after
  passes of 44, 62 and 65 minutes on 8 threads, most of the rest on M2 at
  the cell pins. The south band runs denser than planned while the channels
  between the macros stay nearly empty.
- Setup at global route misses by 6.9 ps (TNS -64.9 ps) at SS, on the path
  from `out_ready` through the pop logic into a lane 0 queue slot, in the
  flow's own estimate. Hold met at FF (+4.5 ps).
- The ECO trial on the globally routed database added and moved 2.07% of
  the placed instances, within the 3% cap, but did not reach the ECO's
  targets: hold repair at 10 ps stops on the registers behind `out_ready`,
  which are clocked up to 58 ps after the clock's mean at FF. The trial on
  the detailed-routed database is still to be made.
- The table macros are clocked 31 to 108 ps after the flops that launch into
  them, which costs hold buffers on their inputs.
- One mutant survives (the context store's load round-robin, which changes
  only which lane waits a cycle and no port shows). Coverage misses the
  saturation of the ingress drop counter, which needs 65,535 drops.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | `make bench`, 1455284 |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record of basic, span and workload | `make checks`, 1455284 |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | placed +20.2 ps (ideal clocks); global route -6.9 ps, TNS -64.9 ps (flow's estimate, propagated clocks) | place-6, full-1 |
| Hold at FF, 5 ps uncertainty | 0 | global route +4.5 ps (flow's estimate) | full-1 |
| Utilization at the start | 52% (cells and taps over core less macros) | 51.74% at the floorplan, 57.07% at global route | place-6, full-1 |
| Outline | about 4:1, fixed at RTL freeze | die 316.22 x 82.08 um, core 311.90 x 77.76 um (4.01:1) | place-6, 1455284 |
| SLVT cells | at most 25% | 0% | full-1, global route |
| Hold buffers | at most 7% of cell area | 1.58% | full-1, global route |
| Scan | 16 chains of at most 800 flops | 16 chains, 670 to 725 flops, every flop, each ending on a reset flop | place-6 |
| Cells as placed | about 50,000 (estimate) | 55,679 standard cells with taps, 8,261 um2; 10,929 flops | place-6, 1455284 |
| Global route overflow | none | 0 on every layer | full-1 |
| Transition, extracted timing, IR drop, DRC, LVS | see doc/plan.rst | not measured yet (detailed routing unfinished) | |

Figures of full-1 come from the flow of dbbb261 on the RTL of 1455284.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit under `$PDK_ROOT` and
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

This runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement
without timing-driven mode together with its constraint, layout and
floorplan checks (and the floorplan check on its planted bad settings), and
`signoff run --early` on the placed database. `.ci/run` installs what it
uses and calls it. On a clean clone with an empty HOME it took 932 s (commit
615aa06, while a detailed route shared the machine).

`make signoff` rebuilds everything from a clean checkout to GDS, then runs
the whole `signoff run` and our own checks (`make checks checks-bad`). It
runs outside CI. It has not yet been run to its end: in full-1 detailed
routing alone took over three hours on 8 threads without finishing.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`, `make grt`, `make route`, `make final`,
`make gds` (each stage reruns only when its inputs' content changes),
`make eco-trial`, `make flow-report`, `make checks`, `make checks-bad`,
`make cases`, `make test-model`, `make bench`, `make mutants`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | Python reference model and the bench case generator |
| tests/cases/ | generated bench cases and bad inputs for our own checks |
| flow/ | constraints by mode, ORFS configuration and hook scripts |
| scripts/ | our own checks and the layout picture script |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and run records |
