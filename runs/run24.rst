Runs 23 and 24: the die-area goal, stopped in placement and in global routing
==============================================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``458aa32`` (the mended clock gate
split), started at 23:31 UTC on 2026-12-27 on twelve threads pinned to cores 0 to 11. Its outline was run
22's, a core of 2,813.28 x 1,409.94 um at 51.9% in a die of 2,833.44 x 1,430.10 um, 4,052,063 um2, over the
specification's goal of 4,016,000 um2, which sign-off's goals check would fail. It was stopped in placement
at 23:42, and ``b4d4062`` made the outline keep the die within the goal.

Run 24 is the same from a fresh clone of ``b4d4062``, from 23:43. With the margin of 10.08 um round the
core, the goal left a core of 2,796.96 x 1,398.60 um, at 52.6%. The run was stopped at 00:13 in global
routing, which was in its twenty-third overflow iteration.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
   * - placement (``run24/place_timing.txt``)
     - +0.137
     - -0.673 / -0.276
     - floorplan check on the start of global placement: 53.5% against the fixed 52% within 1.5 points
   * - clock tree (``run24/cts_timing.txt``)
     - -3.169 (``u_cfg_port/length_error``)
     - +0.266 / +0.091
     - clk_link 2.480 / 0.622 ns slow (``run24/clock_cts_slow.txt``); 1,968 hold buffers

Cause
-----

The tree stage's own repair ended at +0.305 ns, and the stage then read -3.169 ns. The paths into
``u_cfg_port`` and ``u_rate`` run through single-drive cells with 0.4 to 1.1 ns of slew on wires of 0.08
to 0.17 pF. The legalizations of the stage moved cells far more than in run 20 (``run24/legalization.txt``):

.. list-table::
   :header-rows: 1

   * - Legalization in the tree stage
     - Run 20 (51.9%)
     - Run 24 (52.6%)
   * - after the clock gate split
     - 14.9 um, HPWL +1%
     - 73.8 um, +1%
   * - after the tree
     - 98.3 um, +2%
     - 258.5 um, +7%
   * - after hold repair
     - 130.1 um, +1%
     - 289.4 um, +6%

A second setup repair and legalization after hold repair, tried on run 24's placement, moved cells 256 um
again and left the stage at -1.527 ns, so it is not in the flow. ``98dba4d`` narrows the margin round the
core to 5.04 um, which keeps the core at 51.9% within the goal (run 25).

What went unchecked
-------------------

Neither run reached detailed routing. The cells that the long moves came from were not located.
