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

![layout of the final database, run clean-1](runs/images/clean_1_final.png)

The ECO revision, run release-2: the cells that the ECO changed,
threshold-voltage swaps red, transition buffers yellow, hold buffers green
(eco/changes.csv).

![the ECO revision's changed cells, run release-2](runs/images/release_2_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Both revisions are signed off in release 1.1, the commit tagged
`v1.1`.** Its run of record is record-3 (runs/record_3.rst): `make signoff
SIGNOFF_FLAGS=--release` as one command in a fresh clone with an empty
build folder, started at 8527fd9 and pulled to 0124061 (the ECO route's
corner-spacing fix; no base input changed) before it reached the ECO. It
exited 0 after 3 h 55 min: base `--release` SIGNOFF PASS (29 passed;
setup +12.274 ps at SS, hold +1.574 ps at FF, as in dev-1, dev-2,
record-1 and record-2), ECO revision `--release` SIGNOFF PASS (30 passed;
setup +17.0 ps at SS, hold +3.9 ps at FF and +9.9 ps at SS), both
revisions' views written and read back, and `checks checks-bad
checks-eco checks-eco-bad` passing, each bad input failing. The tree at
`v1.1` differs from 0124061 only in documents, run records and
eco/changes.csv, which this run's database regenerated. Release 1.0 (the
commit tagged `v1.0`, run of record release-3, runs/release_3.rst) signed
off both revisions as well; the figures below that name clean-1,
release-2 or release-3 are 1.0's.

- **Base `match_slice`: SIGNOFF PASS** (`match_slice: 29 passed`) and
  `signoff run --release` SIGNOFF PASS, in 1.1 by record-3 from the RTL
  (57,523 cells, 8,783.2 um2, wire 406,341 um, IR drop 1.098%,
  `core_clk` port skew 40.0 ps). In 1.0 its database was built by run
  clean-1 (runs/clean_1.rst) and signed off again by release-1, release-2
  and release-3 with clean-1's figures to the last digit.
- **ECO revision `match_slice_eco`: SIGNOFF PASS** (`match_slice_eco: 30
  passed`, the record check included) and `signoff run --release`
  SIGNOFF PASS, in 1.1 by record-3, at the ECO's targets: 10 ps hold
  uncertainty and 100 ps transition (worst 97.2 ps at SS). `make eco`
  added 123 cells (42 hold, 81 transition buffers, ten of them moved off
  held wires by the route), gave 1,537 cells another threshold voltage in
  place and routed 221 touched nets and six released ones in 41 min,
  keeping every other net's wires (eco/changes.csv; picture
  runs/images/record_3_eco.png). In 1.0 the same ECO (release-2, 130
  added) rerouted the whole design in 1 h 59 min.
- Our own checks pass on both final databases, and each fails on its bad
  input (`make checks checks-bad checks-eco checks-eco-bad`, record-3).
- The hand-off views of both revisions are built by `make views` and each
  is read back in a fresh session (record-3: every SDC view within
  0.01 ps of sign-off at SS and FF in both modes); doc/integration.rst
  gives what chip integration needs, with the figures of both revisions.
- signoff/pending is empty: no target was given up.

### Release 1.1

Release 1.1 (`v1.1`) holds these fixes since v1.0:

- **Builds repeat.** Two builds of the same commit went apart at the
  clock tree: the egress delay buffers were numbered in the order of the
  clock pins' object names, which are addresses. With the pins sorted by
  name (61f71c0), builds dev-1, dev-2 and record-1 took the same
  violation counts in every pass of the base's route (19,996 / 2,786 /
  1,828 / 26 / 2 / 2 / 0) and the same sign-off figures (setup +12.274 ps
  at SS, hold +1.574 ps at FF, wire length 4.0634e+05 um). Two dev-1 builds were
  byte-identical through 5_3_fillcell.odb.
- **Shift views time the gated registers.** ASAP7's clock gate has a
  `when` arc that OpenSTA takes for the only rising arc once `SE` is held
  at 1, so in shift mode no rising edge passed any of the 216 gates. The
  views' sessions read mended copies of the sequential libraries
  (doc/integration.rst, Clocks) and count 8,797 `core_clk` and 2,163
  `pkt_clk` registers in both modes. The shift models have 16 hold arcs
  (1.0: 2), and `make views-bad` fails 1.0's shift model.
- **An SDC view per mode and corner.** The read check times the netlist
  with each at its corner, compares input and output setup and hold with
  sign-off's within 0.5 ps (met in dev-1, and in record-2 and record-3 within 0.01 ps for both revisions at SS and FF), and counts each
  model's arcs against the port checks its mode times.
- **Models against flat timing** (`make views-correlate`,
  doc/integration.rst, Model correlation, on dev-2's base views).
  `write_timing_model` counted the 5 fF output load twice after a timing
  update, which put the clock-to-output tables 8 to 18 ps late at SS. The
  model session now reads the SPEF again first (`make views-model-trap`
  shows the trap on one flop). A hold model per mode and corner carries
  the earliest clock-to-output arrival, which the single table of
  `write_timing_model` cannot. Without derates every arc is then within
  2.9 ps of flat timing (record-3, both revisions; ECO revision derated
  SS / FF: input setup +44.3 / +23.8, input hold +40.5 / +21.8, latest
  output -52.6 / -27.4, earliest output +41.1 / +21.6 ps). 90 output arcs still miss the 1 ps tolerance,
  because a model leaves out the output wire's resistance. The models
  hold no derate, so the top must add the margins listed there (up to
  54 ps at SS).
- **Trial top** (`make top`, flow/top/, doc/integration.rst, Trial top):
  two slices stacked R0 with a 4.32 um channel, a grid to both slices' M6
  supply pins, every signal pin to a top pin, routed, and the merged GDS
  read back as two slices with 13 fakeram each. On dev-2's base views it
  routed with 0 violations (139 after the first pass) and no pin without
  an access point, in 23 min on 4 threads; on 1.1's ECO views (record-3)
  the same, the route in 13 min on 8 threads (runs/record_3.rst,
  picture runs/images/record_3_trial_top.png).
- **ECO route.** The repair stage now stops after the incremental global
  route, and eco/eco_route.py routes the touched nets in a scratch session
  where every other net is special, its wires fixed, then copies the new
  wires into the repair stage's database and compares them shape for
  shape. Causes of ripped nets found on dev-2 and dev-3 (runs/dev_2.rst,
  runs/dev_3.rst): the incremental global route drops the wires of every
  net on a cell swapped to a threshold-voltage twin (3,387 nets, which now
  get their wires back from the base); some new buffers stand under held
  M2 wires so that their pins cannot be reached (the route now moves such
  a cell to a nearby free site that no held wire crosses); and the router
  keeps its view of the design between calls in one session, so each
  attempt now runs in a session of its own. In record-2 the route took
  15 min in two attempts (ten buffers moved, three held nets released)
  and `check-eco-wires` found 1 of 57,511 untouched nets changed, a
  released net within 2 um of a changed pin, and no clock net changed.
- **Corner spacing in the ECO route** (0124061, run dev-5,
  runs/dev_5.rst). The detailed router does not check corner-to-corner
  spacing, nor some end-of-line rules, against a special net's shapes, so
  record-2's route ended clean while sign-off found 62 corner pairs
  between new and held wires. On a small block the router's own check
  (`drt::check_drc`) finds such a corner against a regular wire, a FIXED
  wire or an obstruction, but not a special wire. The route now draws
  the held nets' M2 and M3 metal near the nets to route again as
  obstructions in its scratch session, and checks the database that it
  writes with the router's own check, in strips, where every net is
  regular; a marker between a routed net and another sends the stage to
  a further attempt. On record-2's ECO database that check finds exactly
  sign-off's 62 pairs. In dev-5 it found 8, then 1, then 0; in record-3
  1, then 0, and the ECO revision's sign-off passed routing and drc.
- **Port-register offset traced** (runs/record_2.rst, and again in
  runs/record_3.rst with the same result): the `core_clk`
  port skew went from 40.0 to 39.1 ps (record-3: 39.0); lane 1's 107 queue port
  registers came 2.8 to 3.3 ps earlier because the ECO rerouted
  `g_lane[1].u_lane/table_data[45]` away from the clock arm net that
  feeds lane 1's tap (2.40 fF of coupling gone), with every clock wire
  unchanged (`scripts/compare_port_clock.py`).

Open after 1.1:
- `check-eco-wires` lets a displaced net change (an old shape on M1 to M3
  within 2 um of a pin of an added, moved or resized cell, or of a pin
  that the ECO moved to another net: 21,208 nets), which is looser than
  requiring every untouched net to keep its wires. In record-3 four such nets
  changed, each one that the route released; 0 of the other 36,303
  untouched nets changed, and no clock net.
- The ECO route took 41 min in record-3 (15 min in record-2, before the
  corner-spacing fix): three attempts of about 13 min, most of each in
  the router's passes over the whole die, and two checks of the routed
  database. Each attempt's last router violation was a false one against
  the mirrored obstructions, which the check judged. Merging each held
  net's mirrored shapes would remove that cause; it is not done.
- The check of the routed database leaves out markers of one net alone
  (12 on four new nets in record-2 and record-3, which sign-off did not
  report).
- Record-3's base stages ran beside development runs up to the middle
  of its detailed route (runs/record_3.rst), so its stage times there
  are upper bounds; the clean 1.0 rebuild took 3 h 29 min on a quiet
  machine.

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
  causes and repair margins of 5 ps setup and 12 ps hold before routing:
  clock transition 48.9 ps at TT (full-2: 62.5), data transition 141.6 ps
  at SS (full-2: 209.5), setup +11.8 ps and hold +2.3 ps at sign-off, and
  every clock pin within 100 ps at SS and FF (our check: 58.3 ps and
  47.7 ps), all on clean-1.
- The base's sign-off from a clean checkout (clean-1), with our checks and
  their bad inputs, and its `--release` run.
- The hold-margin and transition ECO (eco/): its scripts, its sign-off
  configuration with its own limits and SDC and a [frozen] table, our
  checks of its hold-buffer area, moved instances and macros, its change
  list and its `--release` run.
- Hand-off views of both revisions and the integration notes.

Open:
- `make signoff` from an empty build folder ran for both revisions in one
  go in record-3 (runs/record_3.rst, 3 h 55 min, exit 0). Each stage is
  redone only when its inputs' content changes, so a stopped run resumes
  from its last finished stage.
- The trial top places, routes and merges the abstract, but times
  nothing: no top has timed the slices with their models, or run DRC and
  LVS on its GDS.
- The route repair stage's DRT-1231 handling has not run.
- Two mutants survive, each on an order or a cycle that the specification
  leaves free: the context store's grant order among the loads of
  different lanes (changes only which lane waits a cycle) and the encoder's busy term for a cut slot
  (changes only the cycle of a readback behind a cut packet). Coverage misses the saturation of the
  ingress drop counter, which needs 65,535 drops.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | whole `signoff run`, clean-1 (1e7328f) |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record, end records included (basic, span, workload) | latency check, clean-1 |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | func +11.8 ps, shift +282.7 ps; TNS 0; TT +113.8 ps, FF +170.0 ps (func) | clean-1 sign-off; the same in release-1 (6f3560c) |
| Hold, 5 ps uncertainty | 0 | +2.3 ps at FF, +9.7 ps at TT, +18.7 ps at SS (func; shift the same at FF and TT, +21.0 ps at SS) | clean-1 sign-off |
| Utilization at the start | 52% (cells and taps over core less macros) | 51.89% at the floorplan, 57.47% final | clean-1, our check |
| Outline | about 4:1, fixed at RTL freeze | die 316.224 x 82.08 um, core 311.904 x 77.76 um (4.01:1) | clean-1 sign-off (goals) |
| SLVT cells | at most 25% | 0% | clean-1, final database |
| Hold buffers | at most 7% of cell area | 2.37% (our check on the final database) | clean-1 |
| Scan | 16 chains of at most 800 flops | 16 chains, 672 to 728 flops, shift simulation passes on the final netlist | clean-1 |
| Cells as placed | about 50,000 (estimate) | 57,523 standard cells (sign-off count), 8,783.2 um2 | clean-1 sign-off |
| Global route overflow | none | 0 on every layer | clean-1 |
| Transition | 150 ps data, 100 ps clock nets | data 141.6 ps worst at SS; clock 48.9 ps at TT (sign-off bar 60); 58.3 ps at SS and 47.7 ps at FF (our 100 ps check) | clean-1 sign-off and `check-clock-slew` |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | clean-1 sign-off |
| IR drop | at most 3% per rail | VSS 1.10%, VDD 0.72% | clean-1 sign-off |
| Power on the workload | (reported) | 91.6 mW, 78.3 mW of it the macros' stated power | clean-1 sign-off |
| Port skew | within the sign-off window | core_clk 40.6 ps (at most 44.4), pkt_clk 18.1 ps (at most 62.5) at SS | clean-1 sign-off |

The base's figures above come from clean-1 (1e7328f); runs release-1
(6f3560c), release-2 (3495646) and release-3 (68fd01c) ran its sign-off
again on the same database with the same figures.

The ECO revision `match_slice_eco` has the base's targets but for hold
uncertainty, transition, hold-buffer area, and what it may change:

| ECO target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hold, 10 ps uncertainty, at SS and FF in both modes | 0 | func: +3.8 ps at FF, +8.2 ps at TT, +11.0 ps at SS; shift: +3.8 ps at FF, +10.7 ps at TT, +11.0 ps at SS (base at 5 ps: +2.3 ps at FF) | ECO sign-off, release-3 (68fd01c) |
| Setup, no loss | met at SS in every mode, TNS 0, no endpoint that met in the base fails | func +18.5 ps at SS (base +11.8), shift +319.9 ps (base +282.7); TNS 0; every endpoint meets, at every corner | ECO sign-off, release-3 |
| Data transition | at most 100 ps | 96.3 ps worst at SS, 86.1 ps at TT, 85.5 ps at FF (base: 141.6 ps at SS) | ECO sign-off (electrical), release-3 |
| Clock transition | at most 100 ps | 50.5 ps at TT (sign-off bar 60); 58.3 ps at SS and 48.7 ps at FF (our check, on every clock pin) | ECO sign-off, our `check-eco-clock-slew`, release-3 |
| Hold buffers | at most 10% of cell area | 2.40% of 8,796.0 um2, the base's hold buffers with the ECO's 48 (base: 2.37%) | our `check-eco-hold`, release-3 |
| Moved instances | at most 3% of the placed instances | 0 of 60,848 (0.00%) | our `check-eco-moved` and eco/changes.csv, release-3 |
| Macros, pins, outline, clock tree | frozen | macros unmoved (our `check-eco-macros`); ports, pins, pin order, outline, clock tree and logic unchanged (sign-off's frozen group, 6 of 6) | release-3 |
| Cells | (added and resized) | 130 added (48 hold, 82 transition), 1,551 resized (threshold voltage only), 0 moved; 57,653 standard cells, 8,796.0 um2 | eco/changes.csv, release-2; sign-off count, release-3 |
| SLVT cells | at most 25% | 0.71% (412 of 57,653 logic cells) | our `check-eco-slvt`, release-3 |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | ECO sign-off, release-3 |
| IR drop | at most 3% per rail | VSS 1.09%, VDD 0.72% | ECO sign-off, release-3 |
| Power on the workload | (reported) | 91.6 mW | ECO sign-off, release-3 |
| Port skew | within the sign-off window | core_clk 38.1 ps (at most 44.4), pkt_clk 18.7 ps (at most 62.5) at SS | ECO sign-off, release-3 |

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
uses and calls it. On a clean clone with an empty HOME it passed in
832 s at 89ae5aa, beside a 4-thread sign-off run (1,056 s at 3495646 at a
lower priority beside the ECO's 14-thread detailed route; 924 s at
0e15095 on an otherwise idle machine). Later commits change documents
and run records only.

`make signoff` rebuilds both revisions from a clean checkout: the base to
GDS, its whole `signoff run` and our checks of it (`make checks
checks-bad`), then the ECO on the base's routed database (it reads the
base sign-off's extraction), the whole `signoff run` of `match_slice_eco`,
the hand-off views of both, and our checks of the ECO (`make checks-eco
checks-eco-bad`). It runs outside CI. In clean-1 the base took 27 minutes
to placement, 11 for the clock tree, 26 for global routing, 2 h 23 min for
the detailed route on 14 threads, 3 for the route repair check, 8 for the
final stage and GDS, and 15 for the whole `signoff run` on 12 threads:
3 h 54 min to SIGNOFF PASS. `make eco` took 2 h 24 min in release-2
(1 h 59 min of it the detailed route), and everything after it (both
sign-off runs, our checks, the views) 1 h 27 min in release-2, where the ECO's views were written, and 59 min in release-3, where every view was up to date.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`, `make grt`, `make route`, `make final`,
`make gds` (each stage reruns only when its inputs' content changes),
`make eco` (its stages `make eco-repair`, `make eco-route`, `make eco-fill`, `make eco-vt`), `make eco-changes`, `make eco-trial`, `make views`, `make views-correlate`, `make views-correlate-bad`, `make views-model-trap`, `make top`, `make top-picture`, `make top-check-power-bad`, `make top-check-gds-bad`, `make flow-report`, `make checks`, `make checks-bad`, `make checks-eco`, `make checks-eco-bad`,
`make cases`, `make test-model`, `make bench`, `make mutants`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | Python reference model and the bench case generator |
| tests/cases/ | generated bench cases and bad inputs for our own checks |
| flow/ | constraints by mode, ORFS configuration, hook scripts and the views' scripts |
| eco/ | the ECO's scripts, its SDC of targets, the change list (eco/changes.csv, generated by eco/list_changes.py) and its picture script |
| scripts/ | our own checks and the layout picture script |
| signoff/ | sign-off configurations of both revisions, the ECO's limits, the locked limits and the pending list |
| runs/ | run table, run records and the recorded main figures (runs/signoff.csv) |
