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

![layout of the final database, run record-5](runs/images/record_5_final.png)

The ECO revision, run record-5: the cells that the ECO changed,
threshold-voltage swaps red, transition buffers yellow, hold buffers green
(eco/changes.csv).

![the ECO revision's changed cells, run record-5](runs/images/record_5_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Both revisions as of this commit are laid out and signed off by run
record-5** (runs/record_5.rst), `make signoff` at e7c09ae; later commits
change documents, run records and the generated lists only. Record-5 takes record-4's base from its
routed database on, with three fixes of the flow found while tracing
record-4's failed ECO revision (see Changes below). It is `make signoff
SIGNOFF_FLAGS=--release` in record-4's clone on a copy of record-4's
build folder, so synthesis through the detailed route are record-4's,
kept by content hash; it was started three times (see the record).
Release 1.1 (`v1.1`) is the last tagged release.

- **Base `match_slice`: `signoff run --release` SIGNOFF PASS**
  (`match_slice: 29 passed`). Setup +8.1 ps at SS, hold +2.6 ps at FF
  (both modes), shift setup +305.5 ps at SS; data transition 133.7 ps at
  SS, clock transition 44.3 ps at TT; `core_clk` port skew 28.0 ps at SS
  (at most 44.4); IR drop 1.56% (VSS) and 0.70% (VDD); 57,715 cells,
  8,819.3 um2; wire 414,089 um; 91.7 mW on the workload.
- **ECO revision `match_slice_eco`: `signoff run --release` SIGNOFF
  PASS** (`match_slice_eco: 30 passed`). Hold +5.0 ps at FF at 10 ps
  uncertainty, setup +14.9 ps at SS, data transition 93.2 ps at SS;
  frozen ports, pins, pin order, outline, clock tree and logic (6 of 6);
  126 cells added, 1,679 resized, 1 moved, 237 nets routed again.
- Our own checks of the base pass, and each fails on its bad input
  (`make checks checks-bad`, record-5). The clock transition check now
  holds every input pin on a clock net (81.9 ps at SS, 72.8 ps at FF over
  13,605 pins). Our checks of the ECO revision pass too (hold buffers
  2.30%, one instance moved, 0.00% of 61,040, macros unchanged, clock transition 81.9 ps at
  SS, SLVT 0.86%, 0 of 34,136 untouched nets and 3 of 23,554 displaced
  nets changed their wires), each failing on its bad input (`make
  checks-eco checks-eco-bad`).
- Hand-off views of both revisions are written and read back in
  record-5, every SDC view within 0.01 ps of sign-off (16 read checks
  pass for each), and `make views-bad` failed on each bad input. The
  base's views correlate against flat timing as record-4's did, to 0.01 ps,
  and the ECO revision's within 0.1 ps of the same margins for the top
  (doc/integration.rst, Model correlation).
- The trial top (`make top`) on the ECO revision's views of record-5
  routed with 0 violations and read back as two slices with 13 fakeram
  each (doc/integration.rst, Trial top).
- signoff/pending is empty: no target was given up.

Changes since release 1.1 (`v1.1`):

- **Route repair and ECO sessions read the SPEF ahead of the SDC.** A
  port delay refers to the register nearest the clock's mean arrival when
  the SDC is read; read first, that register came from unextracted
  arrivals, and record-4's ECO read setup +6.9 ps where sign-off read
  -6.0 ps. The route repair's own extraction now has the vias'
  resistance (flow/scripts/route_extract.tcl), which it lacked: it read
  setup +21.0 ps where sign-off read +9.5 ps.
- **Clock transition on every clock net pin.** Sign-off's transition
  check passed `clock_macro_buffer8/A` at 107.7 ps at SS on record-4's
  base, a clock buffer input 110 um from its driver, against the 100 ps
  that clock nets must meet (see Open). The route repair stage now holds
  every clock net input pin to 90 ps on its extraction and puts a
  repeater in front of the pins over it (one, in record-5), and our
  `check-clock-slew` holds every input pin on a clock net, not only the
  tree's end pins.
- **The route repair's detailed route** is eco/eco_route.py, as for the
  ECO: it routes the touched nets with every other net held. The stage's
  own `detailed_route` on the routed database stopped with DRT-1231 on
  pins of untouched registers far from the change and read 1,916
  violations after its first pass (record-5's first two starts).
- **Drop counter.** The Gray count of drops (`pkt_clk`) and the
  registers that take its steps (`core_clk`) are cleared by the core
  reset alone, each by its own domain's copy, so a drop that moves just
  before or during a packet reset is counted. The `pkt_reset` bench case
  now drops beats before the pin falls and after it while `in_ready` is
  still high, and fails on the old RTL. The change is listed in the RTL
  freeze table of doc/plan.rst.
- **`scan_en` timed.** shift.sdc no longer holds `scan_en` by case
  analysis, so shift mode times it for setup and hold at every corner
  against both shift clocks, to every scan flop's `SE` and every clock
  gate's test enable; the shift models carry its arcs. Timing it showed
  that placement had buffered `scan_en` as a chain of about 60 buffers
  (4.9 ns from the port); flow/scripts/scan_enable_tree.tcl now drives its
  11,163 pins through three levels of buffers. With `scan_en` free, the
  crossings search of shift mode sees the ingress and egress inputs,
  which are listed there with the reason (signoff/match_slice.toml).
- **Egress delay stages** (flow/scripts/cts_repair.tcl) are measured
  one at a time and taken out again where they overshoot: a rounded stage
  had put lane 1's egress registers +40.7 ps from the `core_clk` mean and
  left a hold miss that repair could not mend.
- **Net names.** The route repair stage renames nets that share an
  instance's name (flow/scripts/route_names.tcl): the `scan_en` tree's 584
  nets were named like their buffers, which broke the written netlist and
  the SPEF.
- **Interface and integration notes**: idle cycles of forwarded packets
  while other lanes save, loads after a short forwarded packet, what the
  core reset clears, when a packet is open in a lane, the lone lane-3
  beat, windows after reset, the reset pulse of four cycles of each clock
  and the root row.

No earlier ECO or metal-change script was dropped: every script of the
ECO runs in `make eco` as before. flow/scripts/route_repair_detail.tcl,
which ran the repair's detailed route in sessions of its own in
record-5's second start (5e4d3a8), was replaced within that run and never
completed a route.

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

The RTL changed twice after its freeze (see RTL freeze in doc/plan.rst):
for the end-of-packet record (second review, R4), and for the drop
counter's reset. The outline is fixed in the flow: die 316.224 x 82.08
um, core 311.904 x 77.76 um.

Closed:
- Specification, interface, review table (first review, the four cases of
  the second review and the six findings of the R4 change's own review),
  reference model and the generated bench cases.
- RTL of every unit at full size (three lanes, 13 macros) and the
  self-checking testbench: 10 runs pass at 26.972 Gb/s, coverage 99.7% of
  lines and 99.2% of branches, mutants 29 of 30 and 19 of 20 caught
  (record-5's base sign-off).
- Constraints for the `func` and `shift` modes, `scan_en` timed in
  shift, and the flow from RTL to GDS in `make`.
- The base's and the ECO revision's sign-off, our checks with their bad
  inputs, and the hand-off views, as listed under Status.

Open:
- Record-5 did not run from an empty build folder: it kept record-4's
  stages through the detailed route, and record-4 itself was started four
  times in one clone (runs/record_4.rst). No run since record-3 has gone
  from an empty build folder through both revisions in one go.
- tool: sign-off's transition check did not apply the SDC's 100 ps
  clock-path limit (`set_max_transition 100 -clock_path`) to
  `clock_macro_buffer8/A` on record-4's base, which read 107.7 ps at SS,
  and held it to the 150 ps data limit instead. Our `check-clock-slew`,
  which holds every input pin on a clock net to 100 ps at SS and FF,
  stands in; record-5 meets it (81.9 ps). Nothing fails now, so no
  pending row stands for it.
- flow/scripts/scan_enable_tree.tcl names each tree net like its buffer,
  and the route repair stage renames them (route_names.tcl). The names
  should be set apart where the tree is built, at the next full rebuild.
- The route repair's own `detailed_route` stopped with DRT-1231 on two
  untouched register pins (record-5); the cause was not traced, and the
  stage now routes with eco/eco_route.py instead.
- The shift-mode crossings of the ingress and egress inputs are listed
  with scheme `other`, which sign-off takes on the reason and does not
  verify.
- `check-eco-wires` lets a displaced net change (an old shape on M1 to M3
  within 2 um of a pin of an added, moved or resized cell, or of a pin
  that the ECO moved to another net), which is looser than requiring every
  untouched net to keep its wires.
- The ECO route draws held nets' metal as rectangles rather than merged
  shapes, so an attempt can end on a false marker, which the check of the
  routed database then judges; merging is not done. That check counts
  only markers between a routed net and another: in record-5 it read 858
  other markers in the base's repair and 861 in the ECO, on held nets of
  record-4's route (most name one net), where sign-off's routing check
  read no violation and its DRC deck, on 58 of the die's 288 windows,
  none.
- The trial top places, routes and merges the abstract (record-5's ECO
  views: 0 violations, every supply pin shape joined), but times nothing:
  no top has timed the slices with their models, or run DRC and LVS on
  its GDS.
- Two mutants survive, each on an order or a cycle that the specification
  leaves free: the context store's grant order among the loads of
  different lanes (changes only which lane waits a cycle) and the
  encoder's busy term for a cut slot (changes only the cycle of a
  readback behind a cut packet). Coverage misses the saturation of the
  ingress drop counter, which needs 65,535 drops.
- There is no bench build with two lanes: the drop-counter case was run
  with three lanes only.

## Targets against measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | sign-off bench, record-5 |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record, end records included (basic, span, workload) | our latency check, record-5 |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | func +8.1 ps, shift +305.5 ps; TNS 0; TT +110.2 ps, FF +164.0 ps (func) | base sign-off, record-5 |
| Hold, 5 ps uncertainty | 0 | +2.6 ps at FF (func and shift), +9.6 ps at TT and +13.6 ps at SS (func), +14.7 ps at TT and +24.8 ps at SS (shift) | base sign-off, record-5 |
| `scan_en` budget, shift mode | 0 to 5 ns against both shift clocks | timed for setup and hold at SS, TT and FF to every scan-enable pin, within the shift figures above | base sign-off, record-5 |
| Utilization at the start | 52% (cells and taps over core less macros) | 51.89% at the floorplan, 57.70% final | our check, record-5 |
| Outline | about 4:1, fixed at RTL freeze | die 316.224 x 82.08 um, core 311.904 x 77.76 um (4.01:1) | sign-off goals, record-5 |
| SLVT cells | at most 25% | 0% | our check, record-5 |
| Hold buffers | at most 7% of cell area | 2.26% | our check, record-5 |
| Scan | 16 chains of at most 800 flops | 16 chains, every bit shifts through in order on the final netlist | our check, record-5 |
| Cells as placed | about 50,000 (estimate) | 57,715 standard cells (sign-off count), 8,819.3 um2 | base sign-off, record-5 |
| Global route overflow | none | 0 on every layer | record-4's global route, kept in record-5 |
| Transition | 150 ps data, 100 ps clock nets | data 133.7 ps worst at SS; clock 44.3 ps at TT (sign-off bar 60); 81.9 ps at SS and 72.8 ps at FF on every clock net input pin (our 100 ps check) | base sign-off and our `check-clock-slew`, record-5 |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | base sign-off, record-5 |
| IR drop | at most 3% per rail | VSS 1.56%, VDD 0.70% | base sign-off, record-5 |
| Power on the workload | (reported) | 91.7 mW | base sign-off, record-5 |
| Port skew | within the sign-off window | core_clk 28.0 ps (at most 44.4), pkt_clk 14.0 ps (at most 62.5) at SS | base sign-off, record-5 |

The base's figures above come from record-5's `make signoff` run of the
base (runs/record_5.rst).

The ECO revision `match_slice_eco` has the base's targets but for hold
uncertainty, transition, hold-buffer area, and what it may change. Its
figures come from record-5's `make signoff` run of the ECO revision of
the base above.

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| Hold, 10 ps uncertainty, at SS and FF in both modes | 0 | func: +5.0 ps at FF, +7.0 ps at TT, +8.3 ps at SS; shift: +5.0 ps at FF, +11.6 ps at TT, +17.2 ps at SS (base at 5 ps: +2.6 ps at FF) | ECO sign-off, record-5 |
| Setup, no loss | met at SS in every mode, TNS 0, no endpoint that met in the base fails | func +14.9 ps at SS (base +8.1), shift +304.6 ps (base +305.5); TNS 0; every endpoint meets, at every corner | ECO sign-off, record-5 |
| Data transition | at most 100 ps | 93.2 ps worst at SS, 83.4 ps at TT, 85.4 ps at FF (base: 133.7 ps at SS) | ECO sign-off (electrical), record-5 |
| Clock transition | at most 100 ps | 44.5 ps at TT (sign-off bar 60); 81.9 ps at SS and 72.8 ps at FF on every clock net input pin (our check) | ECO sign-off, our `check-eco-clock-slew`, record-5 |
| Hold buffers | at most 10% of cell area | 2.30%, the base's hold buffers with the ECO's 57 (base: 2.26%) | our `check-eco-hold`, record-5 |
| Moved instances | at most 3% of the placed instances | 1 of 61,040 (0.00%), a transition buffer that was resized and moved by legalization | our `check-eco-moved` and eco/changes.csv, record-5 |
| Macros, pins, outline, clock tree | frozen | macros unmoved (our `check-eco-macros`); ports, pins, pin order, outline, clock tree and logic unchanged (sign-off's frozen group, 6 of 6) | record-5 |
| Cells | (added and resized) | 126 added (57 hold, 69 transition), 1,679 resized (1,678 in place to another threshold voltage, one transition buffer to a larger size); 57,841 standard cells, 8,832.5 um2 | eco/changes.csv and sign-off count, record-5 |
| SLVT cells | at most 25% | 0.86% | our `check-eco-slvt`, record-5 |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | ECO sign-off, record-5 |
| IR drop | at most 3% per rail | VSS 1.57%, VDD 0.70% | ECO sign-off, record-5 |
| Power on the workload | (reported) | 91.8 mW | ECO sign-off, record-5 |
| Port skew | within the sign-off window | core_clk 28.4 ps (at most 44.4), pkt_clk 14.4 ps (at most 62.5) at SS | ECO sign-off, record-5 |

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
480 s at d7d6a2f, and in 740 s at e7c09ae (at nice 19, beside record-5's
ECO sign-off). Later commits change documents and run records only.

`make signoff` rebuilds both revisions from a clean checkout: the base to
GDS, its whole `signoff run` and our checks of it (`make checks
checks-bad`), then the ECO on the base's routed database (it reads the
base sign-off's extraction), the whole `signoff run` of `match_slice_eco`,
the hand-off views of both, and our checks of the ECO (`make checks-eco
checks-eco-bad`). It runs outside CI. In record-4 the clock tree took 7
minutes, global routing 12, the detailed route 64 on 14 threads, the
route repair check, final stage and GDS 6, the base's `signoff run` 12 on
8 threads and our checks of it 13 (runs/record_4.rst). In record-5, from
the route repair stage on (its route of the touched nets took 3 minutes),
the whole target took 1 h 34 min (runs/record_5.rst).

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
