Literal match slice: integration notes
======================================

``match_slice`` is a flat hard block on ASAP7, 316.224 x 82.08 um, with
57,715 placed standard cells and 13 fakeram macros inside. It has two
asynchronous clocks, two asynchronous resets, 16 scan chains and one
supply pair. These notes give what the top needs to place, connect and
time it. It comes in two revisions with the same ports and pins (see
Revisions and views, and The ECO revision). Both revisions are signed off
in run record-5.

The figures come from run record-5 (runs/record_5.rst), ``make signoff
SIGNOFF_FLAGS=--release`` at commit e7c09ae (RTL e587c60), which took
record-4's routed database (runs/record_4.rst) through the route repair
stage, the final stages, both sign-off runs (SIGNOFF PASS for each) and
the views of both revisions. A figure that names record-4 comes from the
same placement, clock tree and route before the route repair's clock
repeater; one that names full-3, full-4 or clean-1 comes from an earlier
signed-off pass of the base.

Revisions and views
-------------------

There are two revisions with the same ports and cell name
(``match_slice``):

* ``match_slice``, the base, from the final database of the flow variant
  ``base`` under build/pnr.
* ``match_slice_eco``, the ECO revision, from the flow variant ``eco``.
  Its sign-off adds eco/targets.sdc to each mode (the specification's
  10 ps hold uncertainty and 100 ps data transition after the ECO), and its
  views read that file too.

``make views`` writes each revision's views into
build/views/REVISION/. The views are build products and are not kept in
the repository. Each view is rewritten only when the content of its inputs
changes (database, GDS, constraints, scripts, tool versions), and every view
is then read once in a fresh session. What was read is listed in
read_check.log, and a view that fails to read fails the target.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner, mode
     - How it is made
   * - Layout
     - match_slice.gds
     - n/a
     - Copy of the final GDS
   * - Abstract
     - match_slice.lef
     - n/a
     - ``write_abstract_lef``, obstructions as drawn
   * - Timing models
     - match_slice_MODE_CORNER.lib
     - SS and FF in func and shift
     - ``write_timing_model``, one session per corner
   * - Hold timing models
     - match_slice_MODE_CORNER_hold.lib
     - SS and FF in func and shift
     - The timing model with each clock-to-output table moved to the
       earliest arrival (see Model correlation)
   * - Netlist
     - match_slice.v
     - n/a
     - ``write_verilog``, without cells that have no signal pin
   * - Netlist with supplies
     - match_slice_pg.v
     - n/a
     - ``write_verilog -include_pwr_gnd``, with taps and decaps, without fill
   * - Parasitics
     - match_slice_SS.spef, match_slice_FF.spef
     - SS, FF
     - ``extract_parasitics`` with the platform's RCX rules
   * - Constraints
     - match_slice_MODE_CORNER.sdc
     - SS and FF in func and shift
     - Sign-off SDC read on the final database at the corner, written back by ``write_sdc``
   * - Pins
     - pins.txt
     - n/a
     - Every pin shape with its edge, layer and centre
   * - Clock report
     - clocks_MODE_CORNER.txt
     - SS and FF in func and shift
     - Latency and skew as in Clocks below

SS is 0.63 V and 100 C, FF 0.77 V and 0 C. The macros have only a typical
Liberty view, which is loaded at both corners. The sign-off SDC derates
them by 10% for that reason.

Notes on the views:

* Each timing model is written in a session with only its corner's
  libraries loaded. With several corners in one session the fast model
  takes the slow clock-to-output, which hides hold misses at the top.
* The models are written from the mode's sign-off SDC without
  ``set_driving_cell``, because ``write_timing_model`` counts the clock
  port's driver into every arc. The top's own drivers and loads set the
  slews. Every arc includes the block's clock insertion delay, and the
  clock pins carry it as ``min_clock_tree_path`` and
  ``max_clock_tree_path``.
* The model session times the design before it writes the model, and
  then reads the SPEF again, because ``write_timing_model`` would
  otherwise count the SDC's output load twice (see Model correlation).
* ``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input pins
  without arcs. They are supplies and take no signal.
* The models are per mode, so the top times func and shift separately, as
  the block's sign-off does.
* ASAP7 has one extraction rule set, so the SS and FF SPEF hold the same
  extraction. setRC.tcl gives the vias their resistance. For clean-1 each
  of the 3,347,322 lines of the SS view equals the sign-off SPEF's once
  the date and divider lines are left out and the escaping of ``/`` in
  names is undone (compared line by line).
* The written SDC has every object resolved on the final netlist. Its
  port delays refer to the register whose clock arrival is nearest the
  mean at its own corner, as sign-off refers each corner to its own mean.
  One SDC for both corners cannot do this, because the registers' order of
  arrival differs between SS and FF: 1.0's single SDC, written at SS,
  referred to a register 26.9 ps before the FF mean and read -0.8 ps of
  hold at FF where sign-off read +3.8 ps. The SDC views are therefore
  written per corner, and the top must read the one of the corner it
  times.
* The read check times the netlist and SPEF with each SDC view at its
  mode and corner, and takes the worst setup and hold slack of the paths
  from data inputs and of the paths into outputs, each endpoint by its
  worst path. Each must equal sign-off's at that mode and corner within
  0.5 ps. The check also lists every port check that the mode times
  (input setup and hold by clock, output by launching clock) and counts
  each model's arcs against that list in both directions. ``make
  views-bad`` shows both checks failing: 1.0's shift model at FF lacks
  the hold arcs of the scan inputs, and each revision's func SS SDC read
  at FF disagrees with sign-off.
* The two fakeram cells of the GDS (13 instances) are empty, because the
  kit ships these macros without layout. The top's DRC and LVS must treat
  them as black boxes.

Model correlation
~~~~~~~~~~~~~~~~~

``make views-correlate`` times every port arc of each model against flat
timing of the revision's netlist and SPEF, per mode and corner, and writes
build/views/REVISION/correlate/MODE_CORNER/report.txt. We use two sessions
under the same conditions:

* The flat session reads the netlist view, the corner's SPEF view and the
  SDC that the model was written with (the mode's SDC and common.sdc
  without ``set_driving_cell``), but not its port budgets. The bounds that
  the mode puts on port paths with ``set_max_delay`` are removed, so those
  ports are timed as the plain clock checks that the model holds for them.
  The hold false paths on ports stay.
* The model session times a wrapper whose only cell is the model, with
  the mode's clocks, uncertainty and case analysis and no derate. The hold
  model is read as the cell's min library, as a top would read it.
* In both, each clock in turn gets zero input and output delays on every
  data port, the input transition is 0 ps (as when the model was written)
  and every output has a 5 fF load (common.sdc).

An input's setup or hold arc is compared as the worst setup or hold slack
from the port into that clock's checks, for a rising and a falling input.
A clock-to-output arc is compared as the latest and the earliest arrival at
the output from the clock's edge at its port. The difference is the model's
value less the flat one, at the transition where they differ most, so a
positive setup or hold difference and a negative latest arrival are
optimistic. An arc misses when the difference exceeds 1 ps. Arcs found on
one side only are listed apart. The flat session is run a second time
without the derates (report_underated.txt), which separates what the model
leaves out from errors in its tables.

We ran it on the base views of run dev-2 (a build of commit
d5bd38c), first with that commit's scripts and then with those of commit
ea63871, which read the SPEF again before the model is written and add the
hold models. Only the clock-to-output delay tables changed between the two
sets of models, each by a constant. Worst difference per arc kind, in ps:

.. list-table:: Base views of dev-2, model less flat (underated flat / derated flat)
   :header-rows: 1

   * - Mode, corner
     - Scripts
     - Setup
     - Hold
     - Clock-to-output, latest
     - Clock-to-output, earliest
   * - func SS
     - d5bd38c
     - 0.00 / +44.25
     - 0.00 / +40.62
     - +18.14 / -37.96
     - +326.50 / +364.68
   * - func SS
     - ea63871
     - 0.00 / +44.25
     - 0.00 / +40.62
     - -2.86 / -53.97
     - -1.41 / +41.33
   * - func FF
     - d5bd38c
     - 0.00 / +23.72
     - 0.00 / +21.77
     - +7.88 / -20.11
     - +165.77 / +185.50
   * - func FF
     - ea63871
     - 0.00 / +23.72
     - 0.00 / +21.77
     - -2.65 / -27.98
     - -1.17 / +21.69
   * - shift SS
     - d5bd38c
     - -0.01 / +44.25
     - 0.00 / +39.32
     - +18.14 / -37.96
     - +66.05 / +110.60
   * - shift SS
     - ea63871
     - -0.01 / +44.25
     - 0.00 / +39.32
     - -2.86 / -53.97
     - -2.86 / +44.31
   * - shift FF
     - d5bd38c
     - 0.00 / +23.72
     - 0.00 / +21.08
     - +7.88 / -20.11
     - +31.03 / +54.95
   * - shift FF
     - ea63871
     - 0.00 / +23.72
     - 0.00 / +21.08
     - -2.65 / -27.98
     - -2.65 / +23.70

The earliest arrivals of d5bd38c come from the model itself, which has one
clock-to-output table. With the hold model, 402 earliest arrivals are
compared in func mode and 32 in shift mode.

Clock-to-output offset
^^^^^^^^^^^^^^^^^^^^^^

With d5bd38c's scripts every clock-to-output table lay above the flat
latest arrival without derates, by 8.2 to 18.1 ps at SS and 4.0 to 7.9 ps
at FF. The cause is in ``write_timing_model``. Once the session has timed
the design with its parasitics (the model session reports its worst
slacks first), the tool puts the SDC's 5 fF port load into every
clock-to-output table on top of the load that the table is indexed by.
``set_load 0`` on the outputs before writing does not undo it, and reading
the SPEF again does. The model session therefore reads the SPEF again right
before it writes the model. On dev-2 this moved each table by a constant
(rise tables by -12.6 to -18.5 ps at SS and -6.0 to -8.4 ps at FF) and
changed no other arc.

``make views-model-trap`` shows the trap on the smallest case we found: one
flop, one BUFx2 and one output net with 2 fF in its SPEF, at SS. A model
written after ``report_worst_slack`` has its rise table 17.2 ps late, and
one written after a second ``read_spef`` equals the model of a fresh
session byte for byte. Without a SPEF the tables do not move. The target
fails if the mended model differs from the fresh one or if the trap no
longer shows.

With the fix, dev-2's tables lie 0.2 to 2.9 ps below the flat latest
arrival without derates. The model holds each output net as a pin
capacitance, so it keeps the wire's load but not its resistance. The worst arc, ``scan_out[8]``,
has 8.7 fF of wire on its output net, and flat timing gives that wire
11.5 ps of delay at func SS. These arcs miss the 1 ps tolerance: 19
latest and 13 earliest arrivals at func SS, 16 at func FF, 25 at shift SS
and 17 at shift FF, all on lane 0 ``out_record`` bits and on scan outputs.

Hold models
^^^^^^^^^^^

``write_timing_model`` has no option for the earliest arrival, and its
clock-to-output table comes from the latest path. Each model therefore
comes with a hold model, match_slice_MODE_CORNER_hold.lib. It is the
model with each clock-to-output delay table moved by its output's earliest
arrival less its latest, per clock and output transition. Both arrivals
are read at the output port, without derates, in the model session before
the model is written. They include outputs whose hold the mode does not
check. The transition tables and the setup and hold arcs are the model's.
The top reads the model as the block's library for the corner and the hold
model as its min library (``read_liberty -min``, or ``-liberty_min`` of
``define_scene``).

On dev-2's views the hold models were 0.2 to 2.9 ps early against the flat
earliest arrival without derates, which is pessimistic for hold, and they
moved the tables by up to 308.9 ps at SS and 158.2 ps at FF. Note that they
share the model's load dependence, which follows the latest path's driver.

Margins for the top
^^^^^^^^^^^^^^^^^^^

Neither model holds the sign-off derates (5% on cells and nets, 10% on the
fakeram macros), and every arc misses against the derated flat timing. The
top must add these margins at each corner, or time the block flat. They
are the worst derated differences of record-5's views of both revisions
over both modes (below), rounded up to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Arc kind
     - Margin at SS (ps)
     - Margin at FF (ps)
     - Applies to
   * - Input setup
     - 51.7
     - 29.1
     - the block's setup arcs
   * - Input hold
     - 46.5
     - 25.4
     - the block's hold arcs
   * - Clock-to-output, latest
     - 56.5
     - 29.6
     - the model's clock-to-output, for the top's setup
   * - Clock-to-output, earliest
     - 45.3
     - 24.5
     - the hold model's clock-to-output, for the top's hold

On dev-2's views the latest arrival's margin grew with the offset fix,
from 38.0 to 54.0 ps at SS, because the tables' old offset had hidden part
of the missing derate. The
hold false paths to the scan outputs in func mode (16 arcs), and to the
ingress and egress outputs in shift mode (201 arcs), have no counterpart
in the models, which keep a clock-to-output arc for each.

``make views-correlate-bad`` scales one setup arc of the base's func SS
model by 1.2 and must find it as a miss against the flat timing without
derates.

Record-5 (runs/record_5.rst) correlated the base's views (``make -j 2
views-correlate-base``), with the same worst differences as record-4's
views to 0.01 ps. Worst difference per arc kind, in ps (underated flat /
derated flat):

.. list-table:: Base views of record-5, model less flat
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Clock-to-output, latest
     - Clock-to-output, earliest
   * - func SS
     - 0.00 / +45.61
     - 0.00 / +38.75
     - -3.79 / -56.46
     - -1.48 / +42.56
   * - func FF
     - 0.00 / +23.85
     - 0.00 / +21.74
     - -5.61 / -29.54
     - -1.25 / +22.17
   * - shift SS
     - 0.00 / +51.63
     - 0.00 / +46.48
     - -3.79 / -56.46
     - -3.79 / +45.20
   * - shift FF
     - 0.00 / +29.05
     - 0.00 / +25.38
     - -5.61 / -29.54
     - -5.61 / +24.42

The shift models now hold ``scan_en``'s setup and hold against both
clocks (111 setup and 18 hold arcs, against 109 and 16 before), and its
path through the buffer tree gives the largest derated differences of
the inputs. Underated, 23 arcs at func SS, 19 at func FF, 22 at shift SS
and 20 at shift FF miss the 1 ps tolerance, every one an output arc,
for the wire resistance that the models leave out.

The ECO revision's views of record-5 (``make -j 2 views-correlate-eco``)
differ from flat timing by at most 0.01 ps on input arcs without derates.
Derated, their worst differences are +50.1 / +28.7 ps (input setup, shift
SS / FF), +46.0 / +25.2 ps (input hold), -56.2 / -29.4 ps (latest output)
and +45.3 / +24.4 ps (earliest output), within 0.1 ps of the margins
above. Underated, the same 23, 19, 22 and 20 output arcs miss the 1 ps
tolerance, the worst by -4.8 ps at SS and -6.1 ps at FF (base: -3.8 and
-5.6 ps).

Outline and pins
----------------

The die is 316.224 x 82.08 um (core 311.904 x 77.76 um, 2.16 um margin).
Signal routing uses M2 to M7, so the top can route over the block on M8
and M9, and on M7 only where the abstract shows no obstruction. Every
signal pin is a 0.024 x 0.084 um shape at the die edge. The pin placer put
each pin next to its logic, so the bits of a bus are not in index order
along the edge. The scan pins follow their cells (see Scan). Exact centres
are in pins.txt.

.. list-table:: Pins of record-5 (as record-4), position along the edge from the south-west corner
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``core_clk``, ``pkt_clk``, ``scan_en``, ``core_rst_n``
     - west
     - M4
     - y = 79.116, 79.212, 78.924, 79.404
   * - ``pkt_rst_n``
     - west
     - M4
     - y = 79.500
   * - ``scan_in[15:0]``
     - west
     - M4
     - y = 4.716 to 77.964
   * - ``scan_out[15:0]``
     - west
     - M4
     - y = 10.476 to 79.308
   * - ``in_*`` (ingress, with ``in_ready``)
     - north
     - M5
     - x = 107.820 to 192.684
   * - Lane 0: ``out_record[63:0]``, ``out_valid[1:0]``, ``out_ready[0]``
     - south
     - M5
     - x = 22.956 to 33.420 (``out_record[63]`` at 71.628), 72.204 and
       28.524, 94.188
   * - Lane 1: ``out_record[127:64]``, ``out_valid[3:2]``, ``out_ready[1]``
     - south
     - M5
     - x = 197.676 to 206.412, 201.804 and 202.476, 202.668
   * - Lane 2: ``out_record[191:128]``, ``out_valid[5:4]``, ``out_ready[2]``
     - south
     - M5
     - x = 286.284 to 294.444, 256.812 and 286.188, 253.836

The payload buffer should sit north of the block and the rule evaluator
south of it, with each lane's egress below that lane.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M6, 15 horizontal straps each, from
x = 2.16 to 314.064 um at a 5.4 um pitch (``VDD`` at y = 78.657 um and
down, ``VSS`` 0.384 um below each). The top joins them from its own straps
through M7. Give those ``add_pdn_connect`` commands a ``-cut_pitch``,
because pdngen's default via arrays break the kit's V6 spacing rule.

The specification allows 3% static drop per rail for the whole hierarchy,
at the typical corner. Sign-off fed the block at its M6 pins, so the drop
of the top's grid down to those pins adds to the block's own:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop (record-5)
     - Left for the top
   * - ``VDD``
     - 0.70% (4.9 mV)
     - 2.30%
   * - ``VSS``
     - 1.56% (10.9 mV)
     - 1.44%

The block drew 91.7 mW on the bench workload at 888.8 ps, 78.3 mW of it
the macros' stated power (sign-off, record-5).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 888.8 ps
     - 10 ns
     - Lanes, context store, egress
   * - ``pkt_clk``
     - 1250 ps, asynchronous to ``core_clk``
     - 10 ns
     - Ingress demux, FIFO write sides, ``in_ready``

The only paths between the clocks are the synchronized crossings inside
the block, so the top needs no relation between them. Both are rising-edge
clocks with their own trees, built as a trunk and arms from the west pin.
Each fakeram macro has a clock leaf buffer of its own beside its clock pin.
The route repair stage holds every clock net input pin to 90 ps at SS on
its extraction and puts a repeater in front of the pins over it. In
record-5 that was one: ``clock_repeater1`` drives the clock buffer of lane
1's fourth table macro, 110 um from its driver, whose input had read
107.7 ps; it now reads 43.1 ps, and that macro is the block's latest clock
sink (748.9 ps at SS).
The egress registers of each lane (those that capture ``out_ready`` or
drive ``out_valid`` and ``out_record``) are aimed at 15 ps after the
``core_clk`` mean, because the ``out_ready`` paths are the block's
shortest. The clock tree step gives a lane a delay stage only where the
stage brings its registers nearer that aim (in record-4 and record-5 lanes 0 and 2 have
one, lane 1 none). At SS the ``core_clk`` port registers therefore arrive
after the mean.

Insertion delay is counted from the clock edge at the port (driven by a
BUFx4 as in the sign-off SDC) to each register's clock pin. A register's
latency is midway between its early and late arrival. The port registers
are those that capture an input or launch an output of the mode's timed
ports. Their offset is measured from the mean of all the clock's
registers, because the port budgets count from that mean.

.. list-table:: Func mode, record-5 (clocks_func_SS.txt, clocks_func_FF.txt)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean latency (ps)
     - Early to late (ps)
     - Port registers
     - Port registers (ps)
     - Furthest from mean (ps)
   * - ``core_clk``, SS
     - 8,797
     - 607.9
     - 534.2 to 748.9
     - 321
     - 611.5 to 635.9
     - 28.0
   * - ``core_clk``, FF
     - 8,797
     - 335.1
     - 297.3 to 409.9
     - 321
     - 332.4 to 351.9
     - 16.8
   * - ``pkt_clk``, SS
     - 2,163
     - 513.9
     - 464.8 to 566.2
     - 148
     - 500.4 to 527.9
     - 14.0
   * - ``pkt_clk``, FF
     - 2,163
     - 283.7
     - 255.6 to 313.7
     - 148
     - 273.6 to 292.1
     - 10.1

The sign-off limit on the port registers' offset is 5% of the period,
44.4 ps for ``core_clk`` and 62.5 ps for ``pkt_clk``. Sign-off read
28.0 ps for ``core_clk`` and 14.0 ps for ``pkt_clk`` at SS (record-5), on the
same registers as the table. Earlier layouts came nearer the ``core_clk``
limit (36.1 ps in full-3, 40.4 ps in full-4, 40.6 ps in clean-1), and the
cause of that growth was not traced. The top's tree must
deliver each clock to the block's pin earlier than to its own registers
that talk to the block, by the block's mean latency in the table, or the
port budgets below do not hold.

The kit's clock gate (``ICGx1_ASAP7_75t_R``) has three arcs from ``CLK``
to ``GCLK``: one without a condition for both edges, and two falling arcs
with ``when`` conditions, the second ``ENA+(!ENA*SE)``. Where that
condition is held true by constants, OpenSTA disables the unconditional
arc and only a falling edge passes the gate. Release 1.0's shift SDC held
``scan_en`` at 1, and its views left 5,760 ``core_clk`` and 1,992
``pkt_clk`` registers without an arrival. The views' sessions read copies
of the sequential libraries with the conditions taken off the clock gates'
arcs (views_mend_liberty.py), so every register of both clocks has an
arrival in both modes whatever the constants. Sign-off times them with the
kit's libraries.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Active
     - Synchronized
     - Clears
   * - ``core_rst_n``
     - low, asynchronous at the pin
     - two flops in each clock domain
     - Ingress logic, lanes, queues, context store, FIFOs on both sides,
       status counters
   * - ``pkt_rst_n``
     - low, asynchronous at the pin
     - two flops in each clock domain
     - Ingress logic (not its drop counter), FIFOs on both sides

Both clocks must run while a reset is asserted, and a reset pulse must last
at least four cycles of each clock. The SDC bounds the path from each reset
pin to its synchronizers at 888.8 ps with clock latency ignored and checks no
hold, so the top can drive the resets from either clock domain. After
``core_rst_n`` is released the block sweeps its tables and contexts for 256
``core_clk`` cycles. Beats may be written into the FIFOs during the sweep,
and they are scanned after it.

Port budgets
------------

The budgets are those of the specification, set in the mode SDCs against
the mean register arrival of the port's clock. The top's side of each port
(its launch, wire and capture) must fit in the delay given here.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_sop``, ``in_eop``,
       ``in_lane``, ``in_context``, ``in_config``
     - ``pkt_clk``
     - 500 ps max, 0 min
     - n/a
     - func
   * - ``in_ready``
     - ``pkt_clk``
     - n/a
     - 400 ps max, 0 min
     - func
   * - ``out_ready``
     - ``core_clk``
     - 500 ps max, 0 min
     - n/a
     - func
   * - ``out_valid``, ``out_record``
     - ``core_clk``
     - n/a
     - 400 ps max, 0 min
     - func
   * - ``scan_in``, ``scan_en``
     - chain's clock (``scan_en`` both)
     - 5 ns max, 0 min
     - n/a
     - shift
   * - ``scan_out``
     - chain's clock
     - n/a
     - 5 ns max, 0 min
     - shift

Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded with
5 fF in the sign-off SDC. ``out_valid`` and ``out_record`` come straight
from registers, and ``out_ready`` drives only its lane's queue pop logic.
Ports without a budget in a mode are bounded at 888.8 ps with clock latency
ignored and have no hold check there.

Hold at the ports is thin at FF. The views' read check times the netlist
with each corner's SPEF in each mode's SDC and names the worst hold path
from a data input and the worst into an output (read_check.log, base
views of run record-5; at FF see the notes on the SDC view). In func
the worst input path is +8.0 ps at FF (+13.6 ps at SS) from
``out_ready[1]`` into the lane 1 queue. In shift it is +10.3 ps at FF from
``scan_in[0]`` (+39.8 ps at SS from ``scan_in[15]``) into the first flop
of its chain. The outputs hold by 60.0 ps and more at FF in func
(``out_record[77]``) and by 65.8 ps in shift (``scan_out[7]``).
The models' hold arcs assume no driver, so the top's own timing
with its real drivers decides these paths, and a driver with a faster edge
than a BUFx4 needs hold margin at the top.

Scan
----

Every flop is a rising-edge scan flop (``SDFH``) on one of 16 chains.
``scan_en`` is shared by all chains and must be low in functional
operation. In shift mode both clocks run at 10 ns, and ``scan_en`` is
timed against both with the scan budget (5 ns max, 0 min) to every scan
flop's ``SE`` and every clock gate's test enable, for setup and hold at
SS and FF. The shift models carry its setup and hold arcs. It reaches its
11,163 pins through the port's input buffer and a tree of three levels
(scan_enable_tree.tcl), each leaf buffer driving at most 32 pins that lie
together.

.. list-table:: Chains of record-5 (our scan chain check on the final database)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 12
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``core_clk``
     - 671 to 687 (8,784 in all)
   * - 13 to 15
     - ``scan_in[15:13]``, ``scan_out[15:13]``
     - ``pkt_clk``
     - 717 to 728 (2,163 in all)

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` with no inverting hop.
Each clock's flops are split by height into stripes, and a chain runs east
along the upper half of its stripe and back west along the lower half, so
it starts and ends near the west edge. Its scan pins sit on the west edge
at the height of the cells on their nets. The longest chain holds 728
flops, so a full load takes 728 shift cycles. No chain has a lockup latch,
because no chain mixes clocks. Every chain ends on a flop that the reset
sets, so ``scan_out`` is known after reset in functional mode.

End of packet at the rule evaluator
-----------------------------------

The rule evaluator closes each packet's verdict on its end record (see the
interface's section End of packet). Every data packet whose first beat the
lane reads ends in exactly one match record with ``last`` set. A packet
that the lane cuts (packet reset or protocol error) ends in an end record
with the cut flag set. A packet that the ingress drops, or whose first
beat a reset flushes from the lane FIFO, sends no record at all.

Packets lost to ``core_rst_n`` send no end record, because the core reset
clears every queue and output slot. The rule evaluator must drop its open
verdicts for this slice when ``core_rst_n`` is released.

Trial top
---------

``make top`` places two slices in a trial top and routes every signal
pin of both to a top pin, as the processor would stack them. It reads
the ECO revision's abstract and GDS (build/views/match_slice_eco), or
those that ``TOP_VIEWS`` names.

* Both slices are placed R0, one above the other, with the same x origin
  (8.64 um) and a 4.32 um channel between the lower slice's north edge and
  the upper slice's south edge. The die is 333.504 x 185.760 um. Every
  origin lies on the 8.64 um grid, the common multiple of the site and of
  every layer's track pitch, so each slice's pins fall on the top's
  tracks. The floorplan stage stops when a pin centre is off its track.
* Ingress faces north towards the payload buffer, egress south towards
  the rule evaluator, and clocks, resets and scan stay on the west edge,
  as on the block. The top pins are placed on M4 and M5 in those regions.
* The power grid has M7 straps (0.544 um at 10.8 um) across the slices'
  M6 supply pins, and M8 and M9 straps across the top, whose M9 straps
  are the top's supply pins. The floorplan stage checks that every supply
  pin shape of both slices has vias from the grid
  (``top-check-power``); a grid that leaves out u1 fails it on u1's 30
  shapes (``top-check-power-bad``).
* Signal routing uses M4 to M9. The route stage passes only with no
  violation after the last pass, no pin without an access point, no
  antenna violation and no signal net without wires.
* The GDS stage streams the routed DEF with the block's GDS merged in and
  reads it back in KLayout. It must hold one top cell, two ``match_slice``
  instances and 13 fakeram instances under the block
  (``top-check-gds-bad`` streams it without the block's GDS, which must
  fail). ``make top-picture`` draws the merged GDS.

On the ECO revision's views of record-5 (runs/record_5.rst) the route
ended with 0 violations (117 after the first pass, then 105, 109, 0) in
980 s on 8 threads, with no pin or macro pin without an access point
(#stdCellPinNoAp 0, #macroNoAp 0), no antenna violation and no signal net
without wires. Every supply pin shape of both instances was joined to the
top's grid (25 to 29 via arrays a shape, 60 shapes), and the merged GDS
read back as two slices with 13 fakeram each. Record-3 and record-2 gave
the same on their ECO views. The trial top times nothing: no session has
yet timed the two slices with their models in it.

The ECO revision
----------------

``match_slice_eco`` has the base's ports, pins, outline, macros, clock
tree and logic (sign-off's frozen group, against the base's final
database). It differs in cells and timing only:

* 126 cells added: 57 hold buffers and 69 transition buffers; 1,679
  cells resized, 1,650 of them given another threshold voltage in place
  for transition (1,422 to LVT, 228 to SLVT), 28 to LVT for setup, and one
  transition buffer resized, moved by legalization and then swapped to
  SLVT. eco/changes.csv lists each with its master, place and reason. It
  has 57,841 standard cells and 8,832.5 um2 against its base's 57,715 and
  8,819.3 um2 (record-5).
* It is timed with 10 ps hold uncertainty on both clocks in both modes
  and a 100 ps transition limit on every net (eco/targets.sdc, read after
  each mode's SDC by its sign-off and its views). Its SDC views carry
  both.

.. list-table:: Sign-off figures of the ECO revision, run record-5
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, func at SS
     - +8.1 ps
     - +14.9 ps
   * - Setup, shift at SS
     - +305.5 ps
     - +304.6 ps
   * - Hold, func and shift at FF
     - +2.6 ps at 5 ps uncertainty
     - +5.0 ps at 10 ps uncertainty
   * - Hold at SS (func, shift)
     - +13.6, +24.8 ps
     - +8.3, +17.2 ps
   * - Worst data transition (SS)
     - 133.7 ps (limit 150)
     - 93.2 ps (limit 100)
   * - Clock transition at TT
     - 44.3 ps
     - 44.5 ps
   * - Port skew at SS, ``core_clk`` and ``pkt_clk``
     - 28.0 ps, 14.0 ps
     - 28.4 ps, 14.4 ps
   * - IR drop, ``VSS`` and ``VDD``
     - 1.56%, 0.70%
     - 1.57%, 0.70%
   * - Power on the bench workload
     - 91.7 mW
     - 91.8 mW

Its route (eco/eco_route.py) took two attempts in record-5: the first
ended at pass 4 with violations, which moved 11 of the ECO's cells off
held wires and released three held nets, and the second ended with 0
violations. Of the 57,690 nets that the ECO did not touch, none of the
34,136 away from its cells changed its wires, nor any clock net; 3 of the
23,554 displaced nets did (our check-eco-wires).

Its clocks, read on its views (clocks_func_SS.txt, clocks_func_FF.txt,
record-5):

.. list-table:: Func mode, ECO revision
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean latency (ps)
     - Early to late (ps)
     - Port registers (ps)
     - Furthest from mean (ps)
   * - ``core_clk``, SS
     - 8,797
     - 608.4
     - 534.6 to 749.8
     - 611.7 to 636.8
     - 28.4
   * - ``core_clk``, FF
     - 8,797
     - 335.3
     - 297.3 to 410.6
     - 332.5 to 352.3
     - 17.0
   * - ``pkt_clk``, SS
     - 2,163
     - 514.7
     - 465.3 to 566.7
     - 500.5 to 529.1
     - 14.4
   * - ``pkt_clk``, FF
     - 2,163
     - 284.1
     - 255.9 to 314.7
     - 273.7 to 292.7
     - 10.5

The tree is the base's.

Hold at its ports, from its views' read check (read_check.log, record-5),
at 10 ps hold uncertainty, each equal to sign-off's within 0.01 ps: in
func the worst input path is +8.3 ps at SS and +5.4 ps at FF, from
``out_ready[0]`` into the lane 0 queue, and the outputs hold by 121.7 ps
at SS and 54.4 ps at FF; in shift the worst input path is +24.6 ps at SS
(``scan_in[15]``) and +5.3 ps at FF (``scan_in[0]``), and the outputs hold
by 108.5 ps and 50.9 ps.

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make signoff``
     - Both revisions with their sign-off runs, views and our checks (see
       below)
   * - ``make gds``
     - The base revision from the RTL to build/pnr/results/asap7/match_slice/base/6_final.gds,
       with ``make route-repair`` between route and final
   * - ``make views-base``
     - The base revision's views in build/views/match_slice/
   * - ``make views-eco``
     - The ECO revision's views in build/views/match_slice_eco/, once its
       final database exists as build/pnr/results/asap7/match_slice/eco/6_final.odb
   * - ``make views``
     - Both, and fails while either final database is missing

The ECO revision's database, GDS and further SDC files are set by
``VIEWS_ECO_DB``, ``VIEWS_ECO_GDS`` and ``VIEWS_ECO_SDC`` (eco/targets.sdc),
and its folder by ``VIEWS_ECO_NAME``. The ECO revision's sessions,
its read check's netlist sessions among them, also load the SLVT
libraries (``VIEWS_ECO_LIBS``), since its netlist has SLVT cells. Each
view session uses one thread, so ``make -j 4 views`` runs four at a
time. In run release-2, ``make views`` without ``-j`` wrote and read the
ECO revision's views and read the base's again in 30 min (up to date in
release-3, seconds).

``make eco`` builds the ECO revision from the base's final database and
the base sign-off's extraction (build/signoff/match_slice/parasitics),
so the base's sign-off run must come first. Its stages are
``make eco-repair`` (repairs, legalisation and incremental global route),
``make eco-route`` (detailed route of the touched nets), ``make eco-fill``,
``make eco-vt`` (the second round) and the final report and GDS.

The detailed router has no incremental mode, so the route stage
(eco/eco_route.py) works in a scratch session read from the repair
stage's DEF. Every net that the ECO did not touch is made special there,
its wires standing as special wires, which the router keeps as they are.
The touched nets are routed on their global routes, and their new wires
are copied into the repair stage's database and compared shape for shape
with what the router drew. Two things come first:

* The incremental global route drops the wires of every net on a cell
  that took a threshold-voltage twin in place. Such a net gets its wires
  back from the base's final database, since its pins are unchanged.
* A new cell can stand under the M2 wires of held nets so that its pins
  cannot be reached without a short against metal that the router may
  not move. In runs dev-2 and dev-3 the first attempt ended with 17
  violations: ten on the output pins of new buffers, and two where a new
  net met a held one at the pins of an unchanged cell that the ECO had
  moved to the new net.

The route therefore runs in attempts, each in a session of its own. The
router keeps its view of the design from one ``detailed_route`` to the
next in one session: in run dev-3 a second route in the same session
did not read the design again, and stopped with DRT-0218 ("Guide is not
connected to design") on every net released from special between them. An attempt that ends with violations writes what to change
into a plan (6_1_eco_route_plan.json), which the next attempt applies to
a fresh session:

* a violation at a pin of a cell that the ECO added, moved or resized
  moves that cell to the nearest free site, at most four rows and 8 um
  away, over whose pins no held M1 or M2 wire or V1 via passes; its nets
  get guides over the span from the old site to the new one;
  6_1_eco_route_moves.tsv lists each move;
* any other violation releases the held nets that it names or overlaps,
  but only displaced nets: nets with shapes on M1 to M3 within 2 um of a
  signal pin of an added, moved or resized cell, or of a pin of an
  unchanged cell that the ECO moved to another net. A released net starts
  from its old wires, with guides over them. check-eco-wires counts
  exactly those nets as displaced and lists each one whose wires changed.

The router does not check corner-to-corner spacing, nor some end-of-line
rules, against a special net's shapes: record-2's route ended with 0
violations and sign-off found 62 corner-spacing pairs between new and
held wires. On a small block the router's own check
(``drt::check_drc``) finds such a corner against a regular wire, a FIXED
wire or an obstruction, but not against a special wire (run dev-5).
Holding the untouched nets as FIXED regular nets instead stopped the
router with DRT-1231 on a held net's pin. So the route now does two
things more:

* Every held shape on M2 and M3 (wires, patches and via enclosures)
  within one global-routing cell of a guide of a net to route is drawn
  again, in the scratch session only, as an obstruction of its layer,
  and the router checks every rule against it (about 480,000 shapes in
  dev-5). The first attempt ends at pass 4, since in dev-5 the fifth pass
  grew to 48 GB on the first attempt's 84 violations at the new buffers'
  pins; later attempts run to pass 8, the last to pass 24.
* Obstructions are rectangles, not the held net's merged shape, so a
  rectangle's corner inside that shape can raise a false marker (dev-5
  held one such at 1 violation for ten passes). An attempt that ends
  clean, or with violations only against mirrored metal, writes its
  database, and the router's own check then reads that database, where
  every net is regular, in strips of 40 um in a session of its own. The
  route is done when the check finds no marker between a routed net and
  another net; otherwise the next attempt acts on its markers as on the
  router's. Markers of one net alone are not counted: on record-2's ECO
  database the check found exactly sign-off's 62 pairs and 12 one-net
  markers on four new nets, which the router had not reported and
  sign-off did not fail.

``make signoff`` rebuilds both revisions in this order: the base to GDS,
the base sign-off, our checks of the base and their bad inputs,
``make eco``, the ECO sign-off, ``make views``, and our checks of the ECO
and their bad inputs. Every part runs even when an earlier one fails, and
any failure fails the target. From an empty build folder the base's part
took 4 h 15 min (run clean-1); with the base's stages built, the rest
took 1 h 27 min in release-2 and 59 min in release-3 (views up to date), and
``make eco`` 2 h 24 min before it in release-2. In record-5, from the
route repair stage on, the whole target took 1 h 34 min, the base's views
having been written beside it.

Open items
----------

* The trial top places and routes the abstract and merges the GDS, but
  it does not time the slices in the top, and no DRC or LVS deck has run
  on its GDS.
* The run of record-5 kept record-4's stages through the detailed route,
  so no run since record-3 has built both revisions from an empty build
  folder in one go.
* The ECO's route holds the untouched nets as special nets and mirrors
  their M2 and M3 metal as obstructions; obstructions are rectangles, so
  the router can raise false markers against them, which the check of
  the routed database judges (record-3: each attempt ended on one such).
  Merging each held net's shapes before mirroring them is not done.
* The models hold no derate, and the top must add the margins of Model
  correlation. Their clock-to-output tables leave out the output wires'
  resistance (up to 4.8 ps at SS and 6.1 ps at FF in record-5's views).
