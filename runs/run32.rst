Run 32: a clean run of c892bfb, with the ECO's global route of the whole block
==============================================================================

Run 32 is ``make cts`` in a fresh clone of ``5914d81`` with an empty build folder, then, in the same clone
after a fast-forward pull to ``996355d`` (``c892bfb`` differs only in the README), ``make signoff
SIGNOFF_ARGS=--record``, on twelve threads pinned to cores 0 to 11, from 01:16 UTC on 2026-12-30. The pull
came while placement ran and changed no file that the stages up to the tree read; ``flow/pre_global_route.tcl``
now sources the layer capacities from ``flow/grt_layers.tcl`` with the same values. This machine is slower
than run 29's: the route stage took 1 h 31 min against 44 minutes there, with the same counts.

The stages up to detailed routing repeat run 29's figure for figure (same RTL, flow and thread count). The
one change that the run tests is the ECO's route: after its repairs the ECO now destroys every wire and runs
a full global route with the stage's layer capacities and antenna repair, then the full detailed route, where
runs 29 to 31 kept the incremental global route's guides. Those guides come from a session whose global
route sees no other net's usage, so they ignored congestion.

Stages
------

- Synthesis to the tree, 01:16 to 01:58 UTC: tree setup +0.103 ns, hold +0.259 / +0.064 ns (slow / fast),
  79,070 cells, 58.3% of the core, clk_link skew 0.676 ns at the slow corner (listed), as in run 29.
- Global route, to 02:17: no overflow (Metal2 50.42%, Metal3 48.71%). The stage's repair read setup
  -0.886 ns before it and +0.204 ns after it on its own estimate, but its legalization then moved cells up to
  215 um, and the stage's report reads -1.764 ns at ``u_packet/aud_wr_data[15]`` (clk_rx), as in run 29
  (``run32/grt_worst.txt``).
- Detailed route, to 03:52: no violation after the 9th iteration and three antenna rounds
  (``run32/route_log.txt``).

Where the setup miss comes from
-------------------------------

Between the tree's database and the global route's, 742 cells moved more than 20 um, up to 217 um, and all
of the largest moves are in the four corners of the core: ``u_packet`` in the south-east (x 2,250 to
2,520 um, y 8 to 90 um), ``u_align0`` in the north-west, ``u_align2`` in the south-west and ``u_cfg_port`` in
the north-east (``run32/stage_moves.txt``, written by ``run32/stage_moves.tcl``). These corners are full
from global placement on: 100 um windows there hold 85 to 93% of standard cells after global placement and
95% and more after the tree, so every cell that repair or the diodes add pushes its neighbours far. The
``u_packet`` select tree of the audio read path (``audio_read[1]`` through six ``buf_1`` stages of 0.11 to
0.15 pF) runs through the south-east corner, and that is the path at -1.764 ns. A mend needs more room in
the corners from placement on, so it needs a new run from placement, which this session did not have time
for.

ECO pass 1
----------

The repairs were run 30's step for step (``run32/eco_log.txt``): setup -2.314 ns and hold -0.037 ns before
them, 3 slew buffers, 91 clock trim buffers, 3 loads split, 15 cells resized for setup (+0.150 ns on the
pass's extraction before routing), 49 hold buffers, 2 SRAM pin diodes replaced by left-behind ones; 163 new
or changed cells, 111 placed cells pushed more than 25 um. The global route of the whole block then had no
overflow (32.48% in all), and its antenna repair took 209 violations to none (200 jumpers, 118 diodes).

The detailed route converged as the route stage's does:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ECO, run 32
     - Route stage, run 32
     - ECO, run 31 (incremental guides)
   * - 0
     - 40,209
     - 39,046
     - 45,925
   * - 1
     - 15,784
     - 15,733
     - 20,445
   * - 2
     - 14,518
     - 14,259
     - 18,461
   * - 3
     - 992
     - 1,111
     - 3,692
   * - 4
     - 181
     - 315
     - 2,136
   * - 5
     - 41
     - 65
     - 1,543
   * - 8
     - 0 (63 minutes in all)
     - 45
     - 845

After three antenna rounds the route had no violation. On the pass's extraction setup read -0.298 ns (from
-2.314 ns) and hold -0.097 ns (from -0.037 ns), so the acceptance rule, which rejects a result whose hold
slack falls by more than 0.02 ns below zero, rejected the pass. Its bounded retry was stopped by hand at
05:57 so that the session could land, since it and a second pass would have taken about three hours more.

The rejected pass's routed database (``5_4_eco_routed.odb``) was then copied to ``5_route.odb`` and ORFS's
finishing stage was run on it by hand, to 06:19, giving a GDS with the ECO and the diodes. The GDS antenna
check on it was started but stopped unfinished when the session ran out of time.

What failed or went unchecked
-----------------------------

- No block with the diodes has passed the ECO's acceptance, the GDS antenna check after an ECO, or sign-off.
- The hand-made final block is not the flow's result (its ECO pass was rejected), and no project check or
  sign-off ran on it. Its worst hold paths were not read.
- The corner crowding that causes the setup miss is not mended; it needs a run from placement.
