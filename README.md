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

![layout of the final database, run full-2](runs/images/full_pass_2_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Not signed off.** The third full pass (run full-3) is in detailed
routing; its record so far is runs/full_pass_3.rst. Its figures will replace
those of full-2 below once its whole `signoff run` has run. Until then every
figure below comes from run full-2 (RTL 1455284, flow of 1c59168), whose
whole `signoff run` ended SIGNOFF FAIL with 26 checks passed and two failed,
both on slew (both rows of signoff/pending with their figures):

- clocks: 10 of 10,929 register clock pins reach 62.5 ps at TT against the
  60 ps clock slew limit;
- electrical: 67 pins over the 150 ps data slew limit at SS (3 at TT, 1 at
  FF), the worst `scan_out[6]` at 209.5 ps.

Full-3 carries the fixes at their causes (see the run record): a leaf
buffer of its own for each macro clock pin, leaf buffers moved to their
registers, scan chains that start and end at the west edge with their pins
beside their cells, a delay stage for the egress registers, and slew repair
with a 20% margin after global routing and again on the final routes. At
global route it read no overflow, no slew violation, setup +0.8 ps and hold
+5.0 ps.

The RTL changed once after its freeze, for the end-of-packet record
(second review, R4; see RTL freeze in doc/plan.rst): every data packet now
ends in one record marked last, an end record where its last byte has no
hit, and a cut record for a truncated packet. The outline is fixed in the
flow: die 316.224 x 82.08 um, core 311.904 x 77.76 um; the R4 netlist starts
at 52.15% utilization.

Closed:
- Specification, interface, review table (first review, the four cases of
  the second review and the six findings of the R4 change's own review),
  reference model (178 tests) and the generated bench cases.
- RTL of every unit at full size (three lanes, 13 macros) and the
  self-checking testbench: 10 runs pass at 26.972 Gb/s; coverage passes its
  bar; mutants 29 of 30 and 19 of 20 caught (CI at b3edb90).
- Constraints for the `func` and `shift` modes. The flow from RTL to GDS is
  in `make`, each stage rerun only when its inputs' content changes.
- The ECO revision `match_slice_eco` (eco/, signoff/match_slice_eco.toml):
  its script, sign-off configuration, own checks (hold-buffer area, moved
  instances, macros, clock transition) and change list. Its trial on
  full-2 legalized 3,357 added cells with 0.45% of the instances moved, but
  its detailed route was stopped (runs/eco_trial_3.rst).
- Hand-off views (`make views`) for both revisions, each read back in a
  fresh session; built so far for full-2 (doc/integration.rst).
- Our own checks (four-state simulation, latency with end records, SLVT
  share, hold-buffer area, utilization, scan chains with a shift simulation,
  clock arrival by group, 100 ps clock transition at SS and FF) and each one
  fails on its bad input (`make checks-bad`).

Open:
- Full-3's detailed route, final stage, whole `signoff run`, views and our
  checks on it.
- The ECO on full-3's routed database and the whole `signoff run` of
  `match_slice_eco`. Its detailed route took over two hours on full-2 and
  did not finish.
- `make signoff` has not yet run as one command from a clean checkout.
- Two mutants survive: the context store's load round-robin (changes only
  which lane waits a cycle) and the encoder's busy term for a cut slot
  (changes only the cycle of a readback behind a cut packet; the
  specification fixes neither). Coverage misses the saturation of the
  ingress drop counter, which needs 65,535 drops.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | whole `signoff run`, full-2 |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record of basic, span and workload | `make checks`, full-2 |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | +2.7 ps, TNS 0 (sign-off, func); shift +265.0 ps | full-2 |
| Hold, 5 ps uncertainty | 0 | +1.1 ps at FF (func and shift), +4.0 ps at TT, +8.4 ps at SS | full-2 |
| Utilization at the start | 52% (cells and taps over core less macros) | 51.74% at the floorplan, 56.72% at the final database | full-2 |
| Outline | about 4:1, fixed at RTL freeze | die 316.22 x 82.08 um, core 311.90 x 77.76 um (4.01:1) | full-2, 1455284 |
| SLVT cells | at most 25% | 0% | full-2, final database |
| Hold buffers | at most 7% of cell area | 1.11% | full-2, final database |
| Scan | 16 chains of at most 800 flops | 16 chains, every flop, each ending on a reset flop; shift simulation passes on the final netlist | full-2 |
| Cells as placed | about 50,000 (estimate) | 55,949 standard cells without taps and fill (59,261 with taps), 8,667.4 um2; 10,929 flops | full-2 |
| Global route overflow | none | 0 on every layer | full-2 |
| Transition | 150 ps data, 100 ps clock nets | 67 data pins over at SS (worst 209.5 ps); clock pins up to 62.5 ps at TT against sign-off's 60 | full-2 (open) |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | full-2 |
| IR drop | at most 3% per rail | VSS 1.84%, VDD 0.82% | full-2 |
| Power on the workload | (reported) | 91.7 mW, 78.3 mW of it the macros' stated power | full-2 |

Figures of full-2 come from the flow of 1c59168 on the RTL of 1455284.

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
uses and calls it. On a clean clone with an empty HOME it took 1,167 s
(commit c692f30, while a sign-off run shared the machine).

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
