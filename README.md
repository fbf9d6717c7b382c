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

The specification is [doc/plan.rst](doc/plan.rst), the port-level interface
[doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Base `match_slice`: SIGNOFF PASS on run clean-1**, the run of record:
`make signoff` as one command on a fresh clone of commit 1e7328f with an
empty build/ (RTL of 810858b). The base went from the RTL to
`SIGNOFF PASS match_slice: 29 passed` in 3 h 54 min, and our own checks
(`make checks`) passed on its final database, with `make checks-bad`
seeing each of them fail on its bad input. Record: runs/clean_1.rst. Its
figures are close to full-4's (the earlier pass, which started from a
placed database of another commit) but not equal: the detailed router's
first pass already differs.

Run release-1 (`make signoff` in a clean clone of 6f3560c, whose build
folder held clean-1's stages, so the base was not rebuilt; record
runs/release_1.rst) ran the base's whole sign-off again, with clean-1's
figures to the last digit, and our checks and their bad inputs again;
`signoff run signoff/match_slice.toml --release` then gave
`SIGNOFF PASS match_slice: 29 passed` with the release bars. The base's
views were rebuilt there and each read back in a fresh session.

**ECO revision `match_slice_eco`: not signed off; it has no database.** In
release-1 its detailed route finished clean (0 violations, 2 h 21 min),
and its fill then stopped (DPL-0050, no SLVT fillers in the fill list);
the script kept nothing of the route. The mends (commits f3925e2 and
78b3416) write the routed database before fill, give the fill every
threshold voltage's fillers, and write the filled database before its
extraction, which had dropped the router's patch shapes from every ECO
database so far (the GDS then lacked that metal). They were tried on a
scratch database with SLVT cells, where the ECO sign-off's drc and lvs
groups now pass (`--only drc,lvs`), but not yet in an ECO run (see Open). Release 1.0 is not made, and
no commit is tagged `v1.0`.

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
  their bad inputs, repeated with the same figures in release-1 (6f3560c),
  where `signoff run --release` of the base also passed.
- Our own checks, and each one fails on its bad input (`make checks-bad`,
  clean-1).

Open:
- The ECO revision `match_slice_eco` (eco/, signoff/match_slice_eco.toml)
  has no signed-off database. Run release-1 (runs/release_1.rst) routed
  its first round clean (130 cells added, 234 nets to route, setup +5.7 ps
  and hold +5.0 ps before routing in the script's view) and lost the route
  to the fill fault above; its second round, sign-off, views, change list
  and our checks of the ECO have not run on clean-1's base. History:
  - eco-2 on full-4 (runs/eco_2.rst), with the first round of that time
    (2,254 cells added), missed setup by 24.4 ps with 28 transition
    misses once routed and extracted; the second round of
    threshold-voltage swaps on the routed database (eco/eco_vt.tcl) then
    read setup +5.5 ps with one miss left, in the script's view. Its
    machine was replaced before its whole sign-off ran, and its logs are
    lost.
  - vt-probe-1 (runs/vt_probe_1.rst), the second round with its SLVT step
    on clean-1's base: swaps alone took the misses at 100 ps from 2,632
    to 52, with setup from +3.7 to +5.1 ps.
  - The first round now swaps before it buffers (commit a000276):
    eco-probe-5 (runs/eco_probe_5.rst) and release-1 add 130 cells where
    the old order added 2,220.
  - The router routes the whole design again as the ECO calls it (first
    pass 41 min, 15,022 violations). Keeping route guides only on the
    touched nets did not change that (eco-probe-6, runs/eco_probe_6.rst).
  - The second round's refill after swaps (commit f3925e2) has run only
    on a scratch database (clean-1's with 527 swaps, at 5 ps of hold
    uncertainty), whose GDS then passed sign-off's drc and lvs groups; not
    on a routed ECO database.
  - Every ECO database before commit 78b3416 was written after an
    extraction, which drops the router's patch shapes: eco-2's sign-off
    (`--only lock,timing`) could not see it.
- Hand-off views of the ECO revision. The base's views were rebuilt from
  clean-1's final database by `make views-base` and each was read back in
  a fresh session; doc/integration.rst gives clean-1's figures, but for
  the port hold paths, read on full-4's views.
- Release 1.0: the base passed `signoff run --release` (release-1); the
  ECO revision's `--release` run and the `v1.0` tag wait for its
  database.
- Time: the base alone took 3 h 54 min to SIGNOFF PASS in clean-1, 2 h 23
  min of it the detailed route; the ECO needs a second detailed route (2 h
  21 min in release-1), so `make signoff` for both revisions takes about 7
  to 8 hours, more than one working session. A stopped run resumes from
  its last finished stage, since each stage is redone only when its
  inputs' content changes (since f3925e2 the ECO's route is such a stage,
  and a new sign-off run of an unchanged base no longer makes the ECO run
  again).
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
uses and calls it. On a clean clone with an empty HOME it took 924 s
at 0e15095 on an otherwise idle machine (1,169 s at bed8d40, beside a
14-thread detailed route and a views build; 856 s at 453bd39 beside
synthesis and placement). Later commits change documents only.

`make signoff` rebuilds both revisions from a clean checkout: the base to
GDS, its whole `signoff run` and our checks of it (`make checks
checks-bad`), then the ECO on the base's routed database (it reads the
base sign-off's extraction), the whole `signoff run` of `match_slice_eco`,
the hand-off views of both, and our checks of the ECO (`make checks-eco
checks-eco-bad`). It runs outside CI. In clean-1 the base took 27 minutes
to placement, 11 for the clock tree, 26 for global routing, 2 h 23 min for
the detailed route on 14 threads, 3 for the route repair check, 8 for the
final stage and GDS, and 15 for the whole `signoff run` on 12 threads:
3 h 54 min to SIGNOFF PASS.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`, `make grt`, `make route`, `make final`,
`make gds` (each stage reruns only when its inputs' content changes),
`make eco` (its stages `make eco-route`, `make eco-fill`, `make eco-vt`), `make eco-trial`, `make views`, `make flow-report`, `make checks`, `make checks-bad`, `make checks-eco`, `make checks-eco-bad`,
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
