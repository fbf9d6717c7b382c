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

![layout of the final database, run full-4](runs/images/full_pass_4_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Base `match_slice`: SIGNOFF PASS on run full-4** (RTL of
810858b; clock tree and global route of a83e7cd with 5 ps setup and 12 ps
hold repair margins, route stage of e0963b8, 14 threads for the detailed
route). Its whole `signoff run` passed every item of every check; it ended
SIGNOFF FAIL only because full-3's four pending rows no longer had
anything under them, which the command reports as a failure. The rows were
removed (signoff/pending is now empty) and runs/signoff.csv was written by
that run. The whole `signoff run` again, with the pending list empty, ended
`SIGNOFF PASS match_slice: 29 passed`, and our own checks (`make checks`)
pass on full-4's final database. Record: runs/full_pass_4.rst.

Full-4 is not yet the clean-checkout run of record: its clock tree and
global route ran with the margins given on make's command line (now the
defaults in flow/backend.mk, commit of this record), from full-3's placed
database, which a rerun of the flow reproduced byte for byte. `make signoff`
has not run as one command.

The third full pass (full-3) had missed setup by 1.4 ps and hold by
4.1 ps, where the flow's own view at global route read +0.8 and +5.0 ps.
The route repair stage (flow/scripts/route_repair.tcl) repaired full-3 on
its own extraction, but its detailed route stopped 2 h 40 min in with
DRT-1231 (a pin without access point) on a net it had not touched; the
stage now routes such nets again, untried. Experiment margins-1 then put
the margin before routing instead (runs/grt_margins.rst): 2,212 more hold
buffers (2.29% of cell area in all) and +5.2/+12.0 ps at global route.
Routed as full-4, sign-off reads setup +13.3 ps and hold +2.1 ps, and the
route repair stage's extraction reads both met, so it now keeps such a
database without a second detailed route.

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
  causes in full-3 and the repair margins before routing set in full-4:
  clock transition 49.1 ps at TT (full-2: 62.5), data transition 141.6 ps
  at SS (full-2: 209.5), setup +13.3 ps and hold +2.1 ps at sign-off, and
  every clock pin within 100 ps at SS and FF (our check: 58.4 ps and
  47.9 ps).
- The ECO revision `match_slice_eco` (eco/, signoff/match_slice_eco.toml):
  its script, sign-off configuration, own checks (hold-buffer area, moved
  instances, macros, clock transition) and change list, tried on full-2
  (runs/eco_trial_3.rst).
- Hand-off views (`make views`) for both revisions, each read back in a
  fresh session; built for full-3's base (doc/integration.rst).
- Our own checks, and each one fails on its bad input (`make checks-bad`,
  run on full-4; its weak macro clock driver is now a HB1xp67, since a BUFx2
  reached only 63.9 ps at FF on full-4 and no longer failed the check).

Open:
- The base's verdict as one command: `make signoff` from a clean checkout
  has not run. The hand-off views have not been rebuilt from full-4 (the
  views and doc/integration.rst give full-3's figures).
- The ECO on the closed base's routed database and the whole `signoff run`
  of `match_slice_eco`. Its trial on full-2 legalized 3,357 added cells with
  0.45% of the instances moved, but its detailed route took over two hours
  and did not finish. On full-4 its repairs (probe eco-probe-4, stopped at
  its detailed route, runs/eco_probe_4.rst) added 2,254 cells, only 42 of
  them hold buffers, and left 3 of 2,515 transition misses; its route and
  sign-off are still to run.
- Time: the base's detailed route alone took 2 h 30 min on 14 threads in
  full-4, and the ECO needs a second one, so `make signoff` (both revisions)
  is expected to take longer than one working session on this machine; a
  stopped run resumes from its last finished stage.
- The route repair stage's DRT-1231 handling has not run.
- Two mutants survive, each on an order or a cycle that the specification
  leaves free: the context store's grant order among the loads of
  different lanes (changes only which lane waits a cycle) and the encoder's busy term for a cut slot
  (changes only the cycle of a readback behind a cut packet). Coverage misses the saturation of the
  ingress drop counter, which needs 65,535 drops.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, three lanes | at least 26.5 Gb/s | 26.972 Gb/s | whole `signoff run`, full-4 |
| Latency, lane-buffer exit to egress | fixed, at most 8 cycles | 5 cycles on every record, end records included (basic, span, workload) | latency check on 810858b |
| Setup at SS, 888.8 ps, 30 ps uncertainty | WNS 0 | func +13.3 ps, shift +282.9 ps; TNS 0; TT +114.8 ps, FF +168.8 ps (func) | full-4 sign-off |
| Hold, 5 ps uncertainty | 0 | +2.1 ps at FF, +9.4 ps at TT, +17.9 ps at SS (func; shift the same at FF and TT, +20.1 ps at SS) | full-4 sign-off |
| Utilization at the start | 52% (cells and taps over core less macros) | 52.15% at the floorplan | full-3 (full-4 starts from its placement) |
| Outline | about 4:1, fixed at RTL freeze | die 316.224 x 82.08 um, core 311.904 x 77.76 um (4.01:1) | full-3 |
| SLVT cells | at most 25% | 0% | full-4, final database |
| Hold buffers | at most 7% of cell area | 2.37% (our check on the final database) | full-4 |
| Scan | 16 chains of at most 800 flops | 16 chains, 672 to 728 flops, shift simulation passes on the final netlist | full-4 |
| Cells as placed | about 50,000 (estimate) | 57,523 standard cells (sign-off count), 8,783.2 um2 | full-4 sign-off |
| Global route overflow | none | 0 on every layer | full-3, full-4 |
| Transition | 150 ps data, 100 ps clock nets | data 141.6 ps worst at SS; clock 49.1 ps at TT (sign-off bar 60); 58.4 ps at SS and 47.9 ps at FF (our 100 ps check) | full-4 sign-off and `check-clock-slew` |
| DRC, LVS | clean | 0 router violations, DRC deck 0, LVS clean | full-4 sign-off |
| IR drop | at most 3% per rail | VSS 1.10%, VDD 0.72% | full-4 sign-off |
| Power on the workload | (reported) | 91.6 mW, 78.3 mW of it the macros' stated power | full-4 sign-off |
| Port skew | within the sign-off window | core_clk 40.4 ps (at most 44.4), pkt_clk 18.3 ps (at most 62.5) at SS | full-4 sign-off |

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
uses and calls it. On a clean clone with an empty HOME it took 1,715 s at
a83e7cd, run at low priority beside a detailed route on 14 threads
(1,016 s at 64f4f18 on an idle machine); the later commits change the
flow after placement, the ECO's thread count and documents, which CI
does not run.

`make signoff` rebuilds both revisions from a clean checkout: the base to
GDS and its whole `signoff run`, then the ECO on the base's routed database
(it reads the base sign-off's extraction) and the whole `signoff run` of
`match_slice_eco`, the hand-off views of both, and our own checks
(`make checks checks-bad checks-eco checks-eco-bad`). It runs outside CI and
has not yet run as one command. In full-2 the base's stages took about 20
minutes to placement, 7 to the clock trees and 19 to global routing on 8
threads; in full-4 the clock tree and global route took about 45 minutes
on 4 threads, the detailed route 2 h 30 min on 14 threads, the final
stage and GDS 9 minutes, and the whole `signoff run` 16 minutes on 12
threads.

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
