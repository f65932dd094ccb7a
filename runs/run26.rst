Run 26: make signoff from a clean clone of aa2d051, stopped after the tree
==========================================================================

Run 26 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``aa2d051`` with an empty build folder,
on twelve threads pinned to cores 0 to 11, from 03:23 UTC on 2026-12-28. It has the RTL of issue 27
(``48fd347``), run 25's outline, and the inclusive region for ``u_timing_crossing`` over the north band, with
its edges written as 56 um west and 118 um east of the SRAM block. Synthesis and the floorplan came out equal
to run 25's (the same ``2_floorplan.odb``, and the netlist differs only in the clone's path in its source
attributes).

The region's west edge snapped to the site grid at x 700.80 um, one site east of the trial's 700.32 um, and
the global placement differed from the trial's (``3_3_place_gp.odb`` not equal). Placement ended at +0.238 ns
setup. The tree stage's legalizations then moved cells up to 434.7 and 479.2 um (the trial: 233.8 and 219.1
um), and the stage ended at -2.182 ns setup (TNS -40.043 ns) on ``u_rate/window_cycles[15]``, ``u_cfg_port``
and ``u_timing`` (``run26/cts_timing.txt``), with clk_link at 2.415 / 0.539 ns slow and 1.161 / 0.320 ns fast
after the tree (``run26/clock_cts_*.txt``). The run was stopped at the start of global routing, 22 minutes in.

The next commit (``bc6298b``) writes the region's edges as the trial's x 700 and 2,300 um, which snap to the
trial's box, and run 27 continues from the trial's databases.
