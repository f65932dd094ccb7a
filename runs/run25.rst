Run 25: make signoff from a clean clone of 98dba4d
==================================================

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``98dba4d`` with an empty build folder,
on twelve threads pinned to cores 0 to 11, from 00:14 UTC on 2026-12-28. It has the RTL of issue 27
(``48fd347``), the clock gate split of ``458aa32`` and the outline with the 5.04 um margin of ``98dba4d``: a
core of 2,813.28 x 1,409.94 um at 51.9% in a die of 2,823.36 x 1,420.02 um (4,009,198 um2), within the
die-area goal. It ended at 01:35 in global routing: after the stage's repair, the incremental route stopped
with GRT-0232 (routing congestion too high), 61 minutes into the stage, so the run has no routed block and no
sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
   * - synthesis (``run25/area.txt``)
     -
     -
     - 61,300 logic cells, 13,118 flops, 2,057,700 um2 with SRAMs, tie cells and port buffers
   * - placement (``run25/place_timing.txt``)
     - +0.423
     - -0.670 / -0.275, repaired after the tree
     - 53.6% of the core
   * - clock tree (``run25/cts_timing.txt``)
     - -0.638 (``u_cfg_port/length_error``; the next endpoint -0.01)
     - +0.263 / +0.086
     - clk_link 2.561 / 0.585 ns slow and 1.160 / 0.286 ns fast (``run25/clock_cts_*.txt``): the clock
       check passes; 2,053 hold buffers
   * - global route
     - the stage's repair ended at -0.276 on its own estimate (``u_cfg_port/length_error``)
     - -0.011 after its hold repair
     - no overflow before repair (30.95% of the resources); after repair the legalization moved cells up
       to 316.7 um and the incremental route stopped with GRT-0232. Its 83 congestion violations all lie in the
       north band from x 2,200 um east (``run25/grt_congestion.txt``), on nets of ``u_cfg_port``,
       ``u_timing_crossing`` and ``u_counts_crossing``

Legalization in the tree stage
------------------------------

The tree stage moved cells far more than run 20's did (``run25/legalization.txt``, ``run25/tree_moves.txt``
against ``run25/tree_moves_run20.txt``, which compare each cell's place in ``3_place.odb`` and
``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 20
     - Run 25
   * - legalization after the tree, after hold repair
     - 98.3 um, 130.1 um
     - 132.6 um, 212.1 um
   * - cells moved more than 50 um / 100 um
     - 544 / 84
     - 1,776 / 918
   * - where most of them were
     - north band above the east SRAM column (x 1,800 to 2,600 um, y 1,200 to 1,400 um)
     - the same band further east (x 2,200 to 2,800 um, 954 cells) and the south-east corner (x 2,000
       to 2,600 um, y 0 to 200 um, 475 cells)

Counted by unit over the north band (x 2,200 to 2,800 um, y 1,200 um to the core's top,
``run25/north_east_band.txt``), the difference is ``u_timing_crossing``, the crossing that carries the
measured video timing from ``rx_timing`` to the link side: 22,339 um2 of it lies there in this run and too
little to be among the ten largest units in run 20, where it sat further west with ``u_timing`` and
``u_cfg_port`` (centres at x 1,958, 1,694 and 2,346 um in run 20, 2,267, 2,022 and 2,451 um here). The band is 81.4% full after placement (run 20: 71.4%) and 97.4% after the tree (run 20:
83.7%), with 23,551 um2 of the tree's buffers and the repair's cells in the top module.

The moves include the clock gates that the split sends to their regions, as intended (the first 17 rows of
``tree_moves.txt``), but most are logic cells pushed along the north edge, among them ``u_cfg_port``'s
(up to 282 um), whose paths then read -0.638 ns. The fullest 100 um tiles after the tree are about as full
in run 20 as here (``run25/density.txt``), so that figure does not separate the two runs.

Trial
-----

The placement and tree stages were run again on this run's floorplan with ``PLACE_DENSITY`` 0.52 in place of
0.60, on twelve threads (cores 12 to 14). The tree stage's legalizations moved cells up to 119.5 um and
215.5 um (1,852 hold buffers), and the stage ended at -1.978 ns setup, so the lower density is not kept.

The tree stage was also run on this run's placement with the clock gate split of run 20 (halving stops
below 32 registers, 35 copies). It moved 1,781 cells more than 50 um, in the same places, legalized up to
135.7 and 220.5 um, and ended at -0.885 ns, with the clock check passing (2.456 / 0.552 ns). The split is
therefore not what pushes the cells. On this placement the old split happens to meet the clock check,
because ``u_sdp``'s audio registers lie further east (x 1,381 to 2,752 um, against 784 to 2,793 um in run
22).

A third trial gives ``u_timing_crossing`` an inclusive region over the north band for global placement,
as ``u_pixel_align`` has one (``run25/trial_region/regions.patch``, on ``flow/regions.tcl`` of ``22d2579``). A region
from x 1,400 to 2,200 um stopped global placement with GPL-0305, as the plan's note on the placer's fixed
charge for a region foresees. From x 700 to 2,300 um it placed, and after the tree the band east of
2,200 um was 80.8% full (7,203 um2 of ``u_timing_crossing``), setup +0.103 ns and hold +0.259 / +0.064 ns,
but clk_link's skew was 0.676 ns and the stage moved 2,411 cells more than 50 um, now mostly in the
south-east corner and along the east edge (``run25/trial_region/tree_stage.txt``). Its global route completed in 7 minutes with no overflow
(``run25/trial_region/grt.txt``): 283 hold buffers, setup -0.831 ns on the global-route estimate at one
clk_rx endpoint (``u_packet/aud_wr_data[15]``, the next one 0.00 ns) and hold +0.273 / +0.070 ns. Its detailed route finished in 43 minutes with no
violation and, after one antenna round for 3 nets, no antenna violation (``run25/trial_region/drt.txt``). No
ECO, project check or sign-off was run on it, and the skew after the tree misses the clock check. Run 27 continued from these databases
(``run27.rst``).

What failed or went unchecked
-----------------------------

Global routing failed, so nothing after it ran: no detailed route, ECO, project checks on a routed block
or sign-off. The CI gate's pending rows were set from this run's global placement, and ``make ci`` passed
with them (on ``05abd07``). Keeping ``u_timing_crossing`` out of the band was not tried.
