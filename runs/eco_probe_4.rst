ECO repairs on full-4, before routing (probe eco-probe-4)
=========================================================

The ECO script (eco/eco.tcl, as landed at 742c406 with the 14-thread
default of e0963b8) ran on the signed-off base, run full-4, in a folder of
its own (build/pnr_ecotry), reading the base sign-off's extraction. We
stopped it once its detailed route had started: the aim was only the size
of the ECO at its targets (10 ps hold uncertainty, 100 ps data
transition), since a full ECO run with its route and sign-off did not fit
in what was left of the working session. No ECO database exists from it.

The script's own lines::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS 4.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.9 ps, 1 endpoints; 2515 slew violations
    [INFO RSZ-0039] Resized 510 instances.
    [INFO RSZ-0038] Inserted 2212 buffers in 1292 nets.
    [INFO FLW-0990] After transition repair: setup WNS -47.5 ps, TNS -1623.0 ps, 78 endpoints; hold WNS -7.8 ps, 5 endpoints; 3 slew violations
    [INFO RSZ-0051] Resized 17 instances: 7 up, 0 up match, 0 down, 10 VT
    [INFO FLW-0990] After setup repair: setup WNS 0.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS -7.8 ps, 6 endpoints; 3 slew violations
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 0.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 3 slew violations
    [INFO FLW-0991] ECO: 2254 instances added, 4854 nets to route again

Legalization with the unchanged cells locked moved 2,777 cells (the new
and resized ones), at most 20.4 um.

.. list-table:: ECO before routing, trial on full-2 against probe on full-4
   :header-rows: 1

   * - Figure
     - eco-trial-3 (full-2)
     - eco-probe-4 (full-4)
   * - Hold WNS at the ECO's targets, start
     - -6.2 ps
     - -2.9 ps (1 endpoint)
   * - Slew violations at 100 ps, start
     - 3,841
     - 2,515
   * - Hold buffers added
     - 889
     - 42
   * - Cells added
     - 3,357
     - 2,254
   * - Slew violations left
     - 28
     - 3

With 12 ps of hold margin in the base, the hold part of the ECO falls from
889 buffers to 42; the 100 ps data transition is now nearly all of it. The 3
slew violations left are not yet identified (in eco-trial-3 the 28 left
were frozen clock pins and ``scan_out`` ports). The detailed route, the
ECO's own checks (moved instances against 3%, hold-buffer area against
10%, macros) and the sign-off of ``match_slice_eco`` are still to run.
