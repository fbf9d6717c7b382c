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

![placed layout](runs/images/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Not signed off.** No whole `signoff run` has been made yet.

Closed:
- Specification, interface, review table, reference model (138 tests) and
  the generated bench cases.
- RTL of every unit at full size (three lanes, 13 macros) and the
  self-checking testbench: 10 runs pass, coverage and mutants pass their
  bars.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with scan flops, 16 stitched chains, clock gates and the
  designed floorplan. `signoff run --early` passes on the placed database.
- Our own checks for the four-state simulation, latency, SLVT share,
  hold-buffer area, utilization, scan chains and clock arrival, each seen to
  fail on a bad input (`make checks-bad`).

Open:
- Clock trees, routing, fill, GDS and the whole sign-off run (work in
  progress under `flow/backend.mk`, not yet part of `make`).
- The four-state check fails on the placed netlist: 14 of the 16
  `scan_out` pins are unknown in functional mode, because their chains end
  on data flops without reset.
- Three mutants survive (27 of 30 and 19 of 20 caught, above the bars): the
  context store's load round-robin, which changes only which lane waits a
  cycle when two lanes load in the same cycle and no bench check sees at the
  ports; the upper bits of the offset and drop counters, which no short run
  reaches; and the busy bit of the encoder's octet-summary stage.
- Coverage misses two hits of one byte that fall in different octets of the
  hit vector, and the carries into the upper groups of the status counters.
- The RTL is not frozen.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | `make bench`, 8b5019a |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record of basic, span and workload | `make check-latency`, 8b5019a |
| Placed setup timing at SS, 888.8 ps | WNS no worse than -45 ps at placement | WNS 0 (worst slack +14.6 ps), TNS 0 | place-5, 8b5019a |
| Utilization at the start | 52% (cells and taps over core less macros) | 51.83% at the floorplan, 53.4% placed | CI floorplan check 55812f4; place-5 |
| Outline | about 4:1 | core 311.04 x 77.76 um (4.0:1) | place-5, 8b5019a |
| SLVT cells | at most 25% | 0% | place-4 |
| Scan | 16 chains of at most 800 flops | 16 chains, 636 to 722 flops, every flop | place-4 |
| Cells as placed | about 50,000 (estimate) | 55,384 standard cells, 8,222 um2; 10,928 flops | place-5, 8b5019a |
| Clock, hold, transition, IR drop, DRC, LVS | see doc/plan.rst | not measured yet | |

place-4 ran on a working tree ahead of 8b5019a. place-5 is `make place` on
8b5019a with the egress pin regions of 55812f4 not yet in (they move pins by
half a micron).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit under `$PDK_ROOT` and
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

This runs the model tests, `signoff run --only lock,design,bench,mutants`,
the flow through global placement without timing-driven mode together with
its constraint, layout and floorplan checks (and the floorplan check on its
planted bad settings), and `signoff run --early` on the placed database.
`.ci/run` installs what it uses and calls it. On a clean clone with an empty
HOME it took 1,314 s (commit 55812f4, while other runs shared the machine).

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place` (each stage reruns only when its inputs' content changes),
`make flow-report`, `make checks`, `make checks-bad`, `make cases`,
`make test-model`, `make bench`, `make mutants`.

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
