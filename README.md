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

![layout of the final database, run full-3](runs/images/full_pass_3_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Not signed off.** The third full pass (run full-3: RTL of 810858b, flow of
0757097 to the detailed route) went from synthesis to GDS, and the whole
`signoff run` on it ended SIGNOFF FAIL with 27 checks passed. Full-2's two
misses (clock and data slew) are gone; what failed is listed in
signoff/pending with its figures:

- slack: setup -1.4 ps at SS on one `out_ready` path, and hold -4.1 ps at FF
  on 18 scan hops between the demux and the lane 0 FIFO (func and shift);
- record: the wire is 5.5% shorter than run full-2's figure in
  runs/signoff.csv, which the run of record will write again.

To mend the slack misses the flow now has a route repair stage
(`make route-repair`, flow/scripts/route_repair.tcl, commit ab9208e) that
repairs the routed database on its own extraction and routes only what it
touched. On full-3 it found setup -5.7 ps and hold -5.6 ps on that
extraction, resized 8 cells and added 80 hold buffers (+3.3 ps and +5.0 ps
in its own view). Its detailed route converged slowly (2,087 violations
after the first pass, 1,934 after the second) and was still running when
this was written, so no figure below comes from it. Figures below come from full-3
(record in runs/full_pass_3.rst) unless the row says otherwise.

The RTL changed once after its freeze, for the end-of-packet record
(second review, R4; see RTL freeze in doc/plan.rst): every data packet now
ends in one record marked last, an end record where its last byte has no
hit, and a cut record for a truncated packet. The outline is fixed in the
flow: die 316.224 x 82.08 um, core 311.904 x 77.76 um.

Closed:
- Specification, interface, review table (first review, the four cases of
  the second review and the six findings of the R4 change's own review),
  reference model (178 tests) and the generated bench cases.
- RTL of every unit at full size (three lanes, 13 macros) and the
  self-checking testbench: 10 runs pass at 26.972 Gb/s, coverage 99.7% of
  lines and 99.2% of branches, mutants 29 of 30 and 19 of 20 caught.
- Constraints for the `func` and `shift` modes and the flow from RTL to GDS
  in `make`, with the clock tree, scan and slew repair mended at their
  causes in full-3: clock transition 49.7 ps at TT (full-2: 62.5), data
  transition 142.6 ps at SS (full-2: 209.5), every clock pin within 100 ps
  at SS and FF (worst 59.5 ps at SS, 48.7 ps at FF; full-2: 167 ps).
- The ECO revision `match_slice_eco` (eco/, signoff/match_slice_eco.toml):
  its script, sign-off configuration, own checks (hold-buffer area, moved
  instances, macros, clock transition) and change list, tried on full-2
  (runs/eco_trial_3.rst).
- Hand-off views (`make views`) for both revisions, each read back in a
  fresh session; built for full-3's base (doc/integration.rst).
- Our own checks, and each one fails on its bad input (`make checks-bad`).

Open:
- The route repair stage's run on full-3, then the final stage, the whole
  `signoff run` and our checks on its result.
- The ECO on the closed base's routed database and the whole `signoff run`
  of `match_slice_eco`. Its trial on full-2 legalized 3,357 added cells with
  0.45% of the instances moved, but its detailed route took over two hours
  and did not finish.
- `make signoff` has not yet run as one command from a clean checkout.
- The stage stamps hashed the paths of earlier stamps, so a build folder
  moved to another place reran every stage from the clock tree on (seen in
  full-3). They now hash file names and contents only (flow/flow.mk,
  64f4f18); that change has run through CI's flow only.
- Two mutants survive, each on an order or a cycle that the specification
  leaves free: the context store's grant order among the loads of
  different lanes (changes only which lane waits a cycle) and the encoder's busy term for a cut slot
  (changes only the cycle of a readback behind a cut packet). Coverage misses the saturation of the
  ingress drop counter, which needs 65,535 drops.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | whole `signoff run`, full-3 |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record, end records included (basic, span, workload) | latency check on 810858b |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | -1.4 ps func (1 endpoint), TNS -1.4 ps; shift +270.8 ps (open) | full-3 sign-off |
| Hold, 5 ps uncertainty | 0 | -4.1 ps at FF (18 scan hops), +0.3 ps at TT, +3.2 ps at SS (open) | full-3 sign-off |
| Utilization at the start | 52% (cells and taps over core less macros) | 52.15% at the floorplan | full-3 |
| Outline | about 4:1, fixed at RTL freeze | die 316.224 x 82.08 um, core 311.904 x 77.76 um (4.01:1) | full-3 |
| SLVT cells | at most 25% | 0% | full-3, global route |
| Hold buffers | at most 7% of cell area | 0.50% | full-3, global route |
| Scan | 16 chains of at most 800 flops | 16 chains, 672 to 728 flops, shift simulation passes on the final netlist | full-3 |
| Cells as placed | about 50,000 (estimate) | 55,259 standard cells (sign-off count), 8,617.9 um2 | full-3 sign-off |
| Global route overflow | none | 0 on every layer | full-3 |
| Transition | 150 ps data, 100 ps clock nets | data 142.6 ps worst at SS; clock 49.7 ps at TT (sign-off bar 60), 59.5 ps at SS and 48.7 ps at FF (our check) | full-3 sign-off and `check-clock-slew` |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | full-3 sign-off |
| IR drop | at most 3% per rail | VSS 1.10%, VDD 0.70% | full-3 sign-off |
| Power on the workload | (reported) | 91.6 mW, 78.3 mW of it the macros' stated power | full-3 sign-off |
| Port skew | within the sign-off window | core_clk 36.1 ps (at most 44.4), pkt_clk 20.3 ps (at most 62.5) at SS | full-3 sign-off |

The ECO revision's targets (10 ps hold uncertainty, 100 ps data transition,
hold buffers at most 10%, at most 3% moved) have no measured result yet.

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
uses and calls it. On a clean clone with an empty HOME it took 1,016 s at
64f4f18 (948 s at b3edb90, 1,187 s at ab9208e with a detailed route sharing
the machine); the later commits change documents only.

`make signoff` rebuilds both revisions from a clean checkout: the base to
GDS and its whole `signoff run`, then the ECO on the base's routed database
(it reads the base sign-off's extraction) and the whole `signoff run` of
`match_slice_eco`, the hand-off views of both, and our own checks
(`make checks checks-bad checks-eco checks-eco-bad`). It runs outside CI and
has not yet run as one command. In full-2 the base's stages took about 20
minutes to placement, 7 to the clock trees, 19 to global routing, 2 h 23 min
for detailed routing on 12 threads, 7 for the final step and GDS, and 16 for
the whole `signoff run` on 12 threads.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`, `make grt`, `make route`, `make final`,
`make gds` (each stage reruns only when its inputs' content changes),
`make eco`, `make eco-trial`, `make views`, `make flow-report`, `make checks`, `make checks-bad`, `make checks-eco`, `make checks-eco-bad`,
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
