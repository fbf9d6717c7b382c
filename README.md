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

**Not signed off.** The second full pass (run full-2: RTL 1455284, flow of
1c59168) went from the floorplan to GDS, and the whole `signoff run` on it
ended SIGNOFF FAIL with 26 checks passed and two failed, both on slew:

- clocks: 10 of 10,929 register clock pins reach 62.5 ps at TT against the
  60 ps clock slew limit;
- electrical: 67 pins over the 150 ps data slew limit at SS (3 at TT, 1 at
  FF), the worst `scan_out[6]` at 209.5 ps.

Both are rows of signoff/pending with their figures; a second whole run on
the same database with those rows in place ended SIGNOFF OPEN (27 passed,
open: clocks, electrical). Timing, DRC, LVS, IR drop and
every function and logic check passed. Figures below come from full-2
(record in runs/full_pass_2.rst) unless the row says otherwise.

The RTL is frozen at 1455284 (see RTL freeze in doc/plan.rst): die 316.22 x
82.08 um (core 311.90 x 77.76 um, 4.01:1), 51,134 cells after synthesis with
the 13 macros, 51.74% utilization at the floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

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
  trunk-and-arm clock trees, global and detailed routing (no overflow, no
  router violation), fill and GDS.
- Whole `signoff run` on the GDS (full-2), with the two misses listed.
- Our own checks (four-state simulation, latency, SLVT share, hold-buffer
  area, utilization, scan chains with a shift simulation, clock arrival by
  group) pass on the final database, and each fails on a bad input
  (`make checks-bad`).
- ECO trial on the routed database: 764 cells added and 76 moved, 1.42% of
  the placed instances against the 3% cap.

Open:
- The slew misses above, to be mended by an ECO on the routed database.
  Its first attempt (`flow/scripts/eco_route.tcl`, not in the flow yet)
  added 13 macro clock buffers, 20 stronger leaf drivers, 33 slew and 57
  hold buffers, but the detailed router then read 725,682 violations at 30%
  of its first pass and was stopped (runs/full_pass_2.rst). In
  a flow session at SS the 13 leaf nets that also clock a table or context
  macro reach over 75 ps at their registers and 162 to 167 ps at three
  macros' clock pins; the `scan_out` ports are driven straight from the last
  flop of each chain over a long wire.
- Hold is met but thin: +1.1 ps at FF on the registers that capture
  `out_ready` and on the scan inputs, where the flow stopped at its 5 ps
  margin. The hold-margin ECO is still to come.
- One mutant survives (the context store's load round-robin, which changes
  only which lane waits a cycle and no port shows). Coverage misses the
  saturation of the ingress drop counter, which needs 65,535 drops.
- Hand-off views (LEF, Liberty, netlist, SPEF, SDC) are not written yet.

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

`make signoff` rebuilds everything from a clean checkout to GDS, then runs
the whole `signoff run` and our own checks (`make checks checks-bad`). It
runs outside CI. In full-2 its stages took about 20 minutes to placement,
7 to the clock trees, 19 to global routing, 2 h 23 min for detailed routing
on 12 threads, 7 for the final step and GDS, and 16 for the whole `signoff
run` on 12 threads; the stages ran one by one (`make grt`, `make gds`), then
the sign-off and our checks.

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
