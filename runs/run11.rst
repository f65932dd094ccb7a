Run 11: the u_pixel_align region removed after global placement
================================================================

Run 11 tests commit ``1d055d2``, which removes the ``u_pixel_align`` region once global placement has
used it. The region kept every cell outside its group out of its area during detailed placement, and
the buffers that repair adds after global placement join no group. In run 9 not one such buffer lay
inside the region, so the buffers on ``u_pixel_align``'s own nets were legalized to the region's edge,
far from the logic they drive. Run 9's worst sign-off path runs through them.

The run starts from run 9's floorplan (RTL of ``abaca28``, synthesis and floorplan of ``cf4bd57``).
Placement and the clock tree ran first as a trial on two threads in a clone of ``25ecae7`` with only
``flow/global_place.tcl`` changed, with the same content as ``1d055d2``. Global placement there came
out identical to run 9's: every instance had the same location, and placement repair made the same
edits. Global routing and everything after it then ran with ``make signoff -o cts`` in a clone of
``1d055d2`` on cores 6 to 13 with twelve threads, from the trial's clock-tree database, while runs 10
and 12 shared the machine. Its ECO stage is therefore the single-pass ECO of ``87dbafd``.

Placement and clock tree
------------------------

``run11/place_cts_trial.txt`` has the report lines. All figures are at the slow corner on placement
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - clk_rx setup WNS after placement
     - -1.616 ns, 32 endpoints
     - +2.405 ns, none
   * - setup WNS after placement, all clocks
     - -1.616 ns (TNS -19.443)
     - +0.662 ns (clk_link)
   * - largest legalization move after placement repair
     - 376.0 um
     - 152.7 um
   * - legalized HPWL after placement repair
     - 4,868,202 um
     - 4,726,485 um
   * - setup WNS after the tree, clk_link / clk_rx
     - +0.417 / +0.209 ns
     - +0.406 / +2.313 ns
   * - hold WNS after the tree, slow / fast
     - +0.213 / +0.076 ns
     - +0.207 / +0.077 ns
   * - clk_rx skew after the tree
     - 0.847 ns
     - 0.470 ns
   * - clk_link insertion after the tree
     - 2.790 ns (fails, limit 2.7)
     - 2.824 ns (fails)

Of the 996 repair buffers on ``u_pixel_align`` nets, run 9 placed none inside the old region box and
run 11 placed 700 there. Their median legalization move fell from 72.5 to 6.3 um. The worst clk_rx
path after placement now ends at 9.96 ns instead of 13.98 ns, through ``u_pixel_align`` buffers that
drive 24 to 97 fF. The clock check after the tree still fails on clk_link insertion
(``clock_tree_cts``).

Global and detailed route
-------------------------

``run11/grt_route.txt``: global route left no overflow (Metal2 50.65%, Metal3 51.66%). Setup after its
repair is +0.075 ns and hold +0.153 / -0.016 ns at slow / fast on global-route parasitics. Detailed
routing took 1 h 41 min on eight cores shared with the other runs and ended with no violation, after
antenna repair rounds of 3, 4, 5 and 0 nets. Extraction of the routed block at each corner's scale reads
setup +0.419 ns and hold -0.039 ns. On the same reading run 9's routed block was at -0.623 and -0.543 ns.

ECO stage, and where the run was stopped
----------------------------------------

The single ECO pass of ``87dbafd`` gave 28 clock loads a buffer of their own, added 7 repair and 60
hold buffers, and kept its largest legalization move to 87 um. After its route and the usual two
reroute rounds of the port and trunk-rule clock nets, extraction read setup +0.440 ns and hold
-0.137 ns. Hold was 0.098 ns worse than before, so the stage's own check rejected the result
(``eco_stage``)::

    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.440 hold -0.137 ns
    Error: eco.tcl, 266 eco: result rejected: worst hold slack -0.137 ns against -0.039 ns before

As in run 10, the hold repair ran before the new clock buffers had extracted wires, so it could not see
the latency they add. Run 11 was stopped at this point, before its final stage, so that run 12's
sign-off had the machine. It has no GDS and no sign-off.

What it decided
---------------

Removing the region is the fix for the ``u_pixel_align`` setup misses of runs 8 to 10: the routed block
has +0.419 ns of setup before any ECO, against -0.623 ns for run 9's. It goes into the next full run,
together with the second ECO pass and its load split and antenna repair. In the ECO, clock buffers are
best inserted before hold repair in one pass and judged for hold only in the next, or hold repair must
wait for extracted wires on the clock nets. The clock check after the tree still fails on clk_link
insertion (2.824 ns).
