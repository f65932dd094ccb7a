Run 31: the ECO's first pass with a full detailed route, on run 29's detailed route
==================================================================================

Run 31 is ``make eco ECO_PASSES=1`` in run 29's clone, brought to ``9f909a5`` by a fast-forward pull, on twelve
threads pinned to cores 0 to 11, from 17:11 UTC on 2026-12-29. Against run 30 only ``flow/eco.tcl`` changed:
the wires of the changed nets are destroyed before ``global_route -end_incremental`` and those of every other
net after it, where run 30 destroyed them all before it. The stage's key had changed, so it started again from
run 29's ``5_route_drt.odb``. One pass was asked for, to read how long the full detailed route of a pass
takes; final stage and sign-off were not run.

ECO pass 1
----------

``run31/eco_route_log.txt`` holds the pass's ``eco:`` lines and its detailed route's counts and times. The
run wrote no database, so there is no layout picture of it; run 30's (``run30/layout.png``) shows the
detailed route that it started from.

The repairs were run 30's, step for step (``run30/eco_log.txt``): setup -2.314 ns and hold -0.037 ns before
them; 3 slew buffers, 91 clock trim buffers, 3 loads split, 49 hold buffers, 2 SRAM pin diodes replaced by
left-behind ones; 163 new or changed cells, 111 placed cells pushed more than 25 um; 1,482 nets with changed
pins. The incremental global route then passed within a few minutes (the detailed route had begun by 17:23), where run 30's had stopped on
GRT-0232 after more than half an hour, and the wires of the other 76,434 nets were destroyed after it.

The detailed route of the whole block converged far more slowly than the route stage's on the same block
(the router's count after each iteration, ``DRT-0199``; the route stage's from ``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations, ECO's route
     - Minutes
     - Violations, route stage (run 29)
   * - 0
     - 45,925
     - 13.9
     - 39,046
   * - 1
     - 20,445
     - 12.7
     - 15,733
   * - 2
     - 18,461
     - 12.9
     - 14,259
   * - 3
     - 3,692
     - 12.7
     - 1,111
   * - 4
     - 2,136
     - 10.0
     - 315
   * - 5
     - 1,543
     - 8.3
     - 65
   * - 6
     - 1,140 (Metal2 682, Metal3 294, Metal4 132, Metal5 32; shorts 770, spacing 370)
     - 6.4
     - 51
   * - 7
     - 1,069
     - 5.6
     - 45
   * - 8
     - 845
     - 10.2
     - 45
   * - 9
     - 625
     - 8.5
     - 0
   * - 10
     - 261
     - 12.7
     - 
   * - 11
     - 228
     - 11.9
     - 
   * - 12
     - 224 (Metal2: 112 shorts, 71 spacing; Metal3: 31 shorts; Metal4: 1 short, 7 spacing; Metal5: 5 shorts, 1 spacing)
     - 13.2
     - 

The route stage reached no violation after its 9th iteration. The ECO's route was stopped by hand at 19:41,
in its 13th iteration, so that the session could land: run 31 wrote no database. Stopping the pass's
OpenROAD let the stage's recipe start its bounded retry, which was ended as well within seconds, before any
repair.

What failed or went unchecked
-----------------------------

- The ECO's pass did not finish: its full detailed route stood at 224 violations after 12 iterations and
  about two and a quarter hours when it was stopped, against the route stage's 36 minutes to no violation on
  the same placement without the ECO's cells. Destroying every wire did not make the pass fast. Since the same placement
  without the pass's changes routed in 36 minutes, the cause presumably lies in those changes (163 new or
  changed cells, 111 placed cells pushed more than 25 um, up to 194.8 um); this is reasoning, not traced.
- Where the violations lie was not read: the router writes its report only at the end of its iterations.
- No final stage, GDS, project check or sign-off ran on this pass.
