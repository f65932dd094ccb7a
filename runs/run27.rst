Run 27: make signoff of bc6298b on run 25's trial databases
============================================================

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``bc6298b``, on twelve threads pinned to
cores 0 to 11, from 03:48 UTC on 2026-12-28. It has the RTL of issue 27 (``48fd347``), run 25's outline (core
2,813.28 x 1,409.94 um, die 2,823.36 x 1,420.02 um, 4,009,198 um2), the inclusive region for
``u_timing_crossing`` over the north band (x 700 to 2,300 um) and the ECO's clk_link skew trim
(``flow/clock_trim.tcl``).

Where the stages come from
--------------------------

The build folder started as a copy of the databases of run 25's trial (``runs/run25.rst``, Trial), which ran
the flow of ``22d2579`` with ``runs/run25/trial_region/regions.patch`` on twelve threads through detailed
routing (``5_2_route.odb``). Their inputs have the same content as this commit's for those stages, which was
checked before the run: the flow's files differ from ``22d2579`` only in the region (whose snapped box, x
700.32 to 2,299.68 um and y 1,168.02 to 1,413.72 um, is the patch's), a comment of the global placement hook,
and the ECO's files; the synthesized netlist is equal to run 26's, made in a clean clone of ``aa2d051``, but
for the clone's path in its source attributes; ``2_floorplan.odb`` is equal to run 26's byte for byte; and the
platform copy equals one made afresh. The copied files were given new dates in their old order, so that make
took them as up to date, and the run began with the fill step of the route stage. The project's reports of
each stage (``place/``, ``cts/``, ``grt/``) were made in this run.

The ECO stage's first pass was kept (setup -1.603 to +0.040 ns, hold -0.058 to +0.026 ns on the ECO's own
extraction), but left two pins over their slew limit, so a second pass started. Its detailed route ran for
about 110 minutes (31 iterations; 13 violations in eight of them, then 3, then 1 in the last three,
``run27/eco_pass2_stopped.txt``), and the run was stopped at 06:24 to leave time for sign-off within the
session. The second pass had not written a database, so ``5_route.odb`` was the first pass's result. Its
stage records were then written as the stage writes them for one pass (``output.sha1`` of that result,
``input.key`` of the detailed route's result and the ECO scripts with ``passes 1``; ``eco.status``,
``pass_1.status`` and ``pass_1.left`` were the pass's own), and ``make signoff ECO_PASSES=1
SIGNOFF_ARGS=--record`` ran on in the same clone from 06:29: the ECO stage was kept, and fill, GDS, the
project's checks and sign-off ran on the first pass's block.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
   * - synthesis
     -
     -
     - 61,300 logic cells, 13,118 flops (run 25's netlist)
   * - placement (``run27/place_timing.txt``)
     - -0.433
     - -0.671 / -0.276, repaired after the tree
     - 53.7% of the core
   * - clock tree (``run27/cts_timing.txt``)
     - +0.103
     - +0.259 / +0.064
     - clk_link 2.651 / 0.676 ns slow and 1.192 / 0.316 ns fast (``run27/clock_cts_*.txt``): the skew misses
       the tree stage's check, listed as ``clock_tree_cts:skew/clk_link/slow``; 1,914 hold buffers; the
       legalizations moved cells up to 233.8 and 219.1 um
   * - global route (``run27/grt_timing.txt``)
     - -0.831 (``u_packet/aud_wr_data[15]``, clk_rx; the next endpoint -0.002)
     - +0.273 / +0.070
     - no overflow (31.90% of the resources, Metal2 50.07%, ``run27/grt_congestion.txt``); 283 hold buffers
   * - detailed route (the trial's)
     -
     -
     - no violation after 43 minutes, no antenna violation after one round (``run25/trial_region/drt.txt``)
   * - ECO, first pass (``run27/eco_log.txt``)
     - -1.603 to +0.040 (ECO's extraction)
     - -0.058 to +0.026 (port budgets on the routed tree)
     - 31 clock trim buffers at 29 points (clk_link 1.833 to 2.653 ns, skew 0.820 ns, before them); 2 slow-load
       buffers; 4 loads split; 7 cells resized for setup; 82 hold buffers; no route or antenna violation after
       two antenna rounds; left: 2 slew pins (``run27/eco_pass_1_left.txt``)
   * - ECO, second pass (``run27/eco_pass2_stopped.txt``)
     -
     -
     - read clk_link at 2.104 to 2.676 ns (0.572 ns) on the first pass's extraction and added 25 trim buffers;
       stopped in its detailed route, not kept
   * - final (``build/h2dp/final/timing.txt``)
     - +0.642
     - +0.234 / +0.033
     - 80,155 cells, 1,546,584 um2 of standard cells, 58.6% of the core

Project checks
--------------

- Clock check on the routed block: PASS at both corners. clk_link 2.104 to 2.676 ns (skew 0.572 ns) slow and
  1.010 to 1.322 ns (0.312 ns) fast, at sign-off's capacitance scale (``run27/clock_final_*.txt``). Before the
  ECO's trim the same routed tree read 1.833 to 2.653 ns (0.820 ns) at the slow corner. The insertion delay
  is 0.024 ns inside its limit of 2.7 ns.
- Clock check after the tree: fails on skew (0.676 ns), listed.
- Floorplan check on the final block: 37 cells in the channels that the plan does not put there (runs 20 and 21:
  26), listed as ``floorplan:channels``; every other item passes, the halos included.
- Scan shift on the final netlist: PASS, 8 chains, 13,034 scan flops.
- X check on the final netlist: PASS, 5 control outputs known after the reset.
- ECO stage status: 0 (the first pass kept).

Sign-off
--------

``make signoff``'s run of ``signoff run signoff/h2dp.toml --record`` read **SIGNOFF FAIL** (not signed off):
27 checks passed, electrical and rebuilt failed, and lock, frozen, levels, faults and record were not
applicable (``run27/signoff_summary.txt``, figures in ``run27/signoff.csv``).

- electrical fails on one net at the slow corner in both modes: ``u_packet/_3361_/Y`` and its load, the ECO's
  slow-load buffer ``u_packet/eco_slewbuf_buf_122940/A``, at 2.684 and 2.685 ns against 2.507 ns (below). Every
  other slew, capacitance and fanout item passes (worst load 296.4 fF, slew at the typical corner 0.383 ns
  against 0.476 ns).
- rebuilt fails because the views under ``views/`` are release 1.0's (run 21's); they were not replaced by this
  block's, which does not sign off.
- slack passes 42 of 42: setup +0.040 ns (clk_rx, ``u_packet/audio_read[1]`` to ``u_packet/aud_wr_data[15]``)
  and +0.294 ns on clk_link at the slow corner; hold +0.026 ns, +0.032 ns on clk_link and +0.041 ns on clk_rx at
  the fast corner (``run27/worst_paths.txt``).
- routing, antenna, drc (main rules; density and the extra rules not run), lvs, crossings, clocks, equiv, rtl,
  gatesim (24 of 24), bench (16 of 16), mutants (survivors 11, 16, 24 and 29, and 95 in control), coverage,
  power (84.8 mW at the typical corner on the workload, against run 21's 71.4 mW; 34.4 mW of it clock) and ir
  (0.158% on VSS, 0.152% on VDD, ``run27/ir.txt``) pass.
- ``runs/signoff.csv`` stays release 1.0's; this run's figures are in ``run27/signoff.csv`` (die_area_um2
  4.00923e+06, the outline's 4,009,198 um2; synth_cells 65,105 with tie cells and port buffers; cell_area_um2
  1.54658e+06).

The layout
----------

.. image:: run27/layout.png

``u_video_fifo``, ``u_steer``, ``u_packer``, ``u_pixel_align`` and ``u_timing_crossing`` are highlighted.
``u_timing_crossing`` lies in the north band above the SRAM block, inside its region; ``u_steer``'s groups lie
south and east of the east SRAM column.

What failed or went unchecked
-----------------------------

- The two slew pins are one net, ``u_packet/_0895_``: its driver ``u_packet/_3361_`` (``a221oi_1``) stands at
  x 2,289 um, y 32 um in the south-east corner, and its one load, now the first pass's slow-load buffer at
  x 2,507 um, 218 um away, is reached by 710 um of Metal4 and Metal5 that climbs to y 216 um and back. The
  ECO puts a slow-load buffer beside the loads, which leaves the long wire on the weak driver (2.684 ns at its
  output against the limit of 2.507 ns). A buffer beside the driver, or a stronger driver, would take the wire
  off it; neither was run.
- A trial after the run, not in the flow (``run27/trial_driver_buffer.tcl`` and ``run27/trial_driver_buffer.txt``): on this run's
  ``5_route.odb``, a buf_4 inserted beside ``u_packet/_3361_`` for the net's load (legalized at x 2,313.6 um,
  y 83.2 um), the net's two wires destroyed and routed again incrementally; the detailed route ended without
  violation in 7 minutes, and the extraction afterwards read no slew violation, setup +0.097 ns and hold
  -0.235 ns, but reached only part of 79 nets, which the ECO would route again before reading it (so that
  hold figure is not a result). ``flow/eco.tcl`` (the commit after this record) now puts the buffer beside
  the driver whenever the driver is itself over its slew limit; no run has used it.
- The ECO's second pass was stopped, not finished: whether it would have cleared the slew pins and routed clean
  is not known.
- The stages up to detailed routing were not run in this clone: they are the trial's, with the equality of their
  inputs checked as above.
