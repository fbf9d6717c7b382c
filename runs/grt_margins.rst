Repair margins before routing (experiment margins-1)
===================================================

Full-3's sign-off missed setup by 1.4 ps and hold by 4.1 ps where the
flow's own view at global route read +0.8 ps and +5.0 ps: sign-off's
extraction of the routed design reads about 2 ps less setup slack and about
9 ps less hold slack on those paths than the flow's estimate. The route
repair stage mends that after routing, at the cost of a second detailed
route (about two hours on 14 threads). This experiment asks what it costs
to leave that much margin before routing instead, so that the route repair
finds nothing to do and the second detailed route is skipped.

It starts from full-3's placed database (build/pnr_m, 4 threads) and runs
the clock tree and global route stages of commit a83e7cd with
``PNR_SETUP_MARGIN=5 PNR_HOLD_MARGIN=12`` in place of 0 and 5. Nothing else
differs from full-3.

After the clock tree
--------------------

The tree is the same as full-3's (same trunk, macro leaves, moved leaf
buffers and egress delay stages). Repair after the tree, with the larger
margins, could not mend hold::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    worst slack max -13.11
    worst slack min -28.93

The log does not say which paths blocked it; the likely cause, not checked
here, is that hold repair will not take a path's setup slack below the
setup margin while setup still misses by 13 ps. Global route's repair,
after setup was mended, did it.

After global route
------------------

No overflow on any layer (M2 51.25%, M3 41.83%), and::

    [INFO FLW-0948] After the second slew repair: 0 slew violations, setup WNS 5.2 ps, hold WNS 12.0 ps
    [INFO FLW-0949] After timing repair: 0 slew violations, setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 12.0 ps

.. list-table:: Global route, full-3 against margins-1 (counted on 5_1_grt.odb)
   :header-rows: 1

   * - Figure
     - full-3 (0 ps setup, 5 ps hold)
     - margins-1 (5 ps setup, 12 ps hold)
   * - Setup WNS in the flow's view
     - +0.8 ps
     - +5.2 ps
   * - Hold WNS in the flow's view
     - +5.0 ps
     - +12.0 ps
   * - Standard cells
     - 55,259
     - 57,523
   * - Cell area
     - 8,617.9 um2
     - 8,783.2 um2
   * - Hold buffers
     - 542, 39.6 um2 (0.46%)
     - 2,754, 200.8 um2 (2.29%)
   * - Global route wire
     - 507,093 um
     - 510,620 um

Decision
--------

The larger margins cost 2,212 hold buffers and 165 um2 (1.9% of cell
area), well inside the 7% hold-buffer limit, and leave the routing demand
as it was. They would also take most of the ECO revision's hold work (10 ps
of uncertainty in place of 5) into the base. Whether sign-off then passes
without the route repair can only be judged after a detailed route, which
this experiment did not run: the machine was busy with the route repair of
full-3. The margins stay at 0 and 5 ps in the committed flow until a full
pass with them has been signed off.
