Run 17: make signoff from a clean clone of 3cb950f
===================================================

Run 17 is the first full run with the ECO acceptance rule of ``77ac72e`` (a pass is kept while its
setup and hold slacks stay at or above zero) and with ``3cb950f``, which runs a second ECO pass only
while the kept pass leaves a negative slack or a slew or capacitance violation. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of ``3cb950f`` with an empty build folder, on twelve threads
pinned to cores 0 to 11, from 17:22 to 21:37 UTC on 2026-12-26 (4 h 15 min). Its RTL is that of runs 14 to 16.
Beside it, a check of the new ``make ci`` ran on cores 12 to 14 until 18:01, and the channel-order
probes below ran there at about 18:10. During its sign-off the pictures, a few reads of the final database and the flow bring-up ran beside
it, the bring-up on cores 12 to 14 except for its clock checks, which took cores 0 to 11. It was meant as the release run, and it is not one: sign-off fails on
three clock pins, and the project's clock check fails on the routed block's skew.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
     - Time
   * - synthesis
     -
     -
     - 64,631 cells with tie cells and port buffers, as runs 14 to 16
     - 4 min
   * - placement (``run17/place_timing.txt``)
     - +0.416
     - -0.674 / -0.276, repaired after the tree
     - 72,139 cells, 53.7% of the core (run 16: 72,080 cells, +0.911 ns)
     - 18 min
   * - clock tree (``run17/cts_timing.txt``)
     - +0.475
     - +0.244 / +0.076
     - clk_link 2.378 / 0.503 ns slow, 1.098 / 0.265 ns fast, clk_rx 2.403 / 0.584 ns slow
       (``run17/clock_cts_*.txt``); the clock check passes at both corners
     - 8 min
   * - global route (``run17/grt_timing.txt``)
     - +0.235
     - +0.272 / +0.054
     - no overflow, Metal2 49.9%, Metal3 48.2% (``run17/grt_congestion.txt``)
     - 15 min
   * - detailed route
     -
     -
     - no violation after about 45 minutes; then four antenna rounds on 35, 4, 2 and 2 violations (76,
       14, 2 and 2 diodes inserted), after which none was left
     - 89 min
   * - routed block with fill, extracted (ECO start, both clocks)
     - +0.215
     - +0.041 (worst of both corners)
     - 0 nets partly extracted; one driver over 300 fF (``run17/eco_log.txt``)
     -
   * - ECO pass 1, extracted
     - +0.212
     - +0.045
     - the driver split, 3 hold buffers, 104 nets rerouted, one antenna round; kept, and no second pass
     - 26 min
   * - sign-off (``run17/signoff_summary.txt``)
     - +0.212
     - +0.045 fast
     -
     - 50 min

Placement differs from run 16
-----------------------------

Runs 15 and 16 gave the same figures through the clock tree, and run 17, on the same RTL and the same
flow up to the ECO, did not: its placement has 59 more cells and +0.416 ns where run 16 had +0.911 ns.
The databases are equal up to ``2_1_floorplan.odb`` and differ from ``2_2_floorplan_macro.odb`` on, where
``flow/channels.tcl`` places the channel cells. Written out as DEF, the two differ in the row positions
of a few cells beside the video3 SRAM (an inverter, a NOR gate and some tie cells). The script drops
duplicate cells with ``lsort -unique -index 1`` on the cell handles, and the handles are SWIG pointer
strings, whose order follows the heap addresses of the session. Cells with the same target position
then keep that order when they are put in the rows. Run again on run 17's floorplan with a dummy
environment variable of 100, 1,000 and 3,001 characters, the stage wrote three different databases;
with the cells taken in name order it wrote the same one each time (``run17/channel_order.txt``). So a
run of ``3cb950f`` does not repeat exactly, and a run's figures can move by as much as runs 16 and 17
differ. The fix changes the flow's result, so it was committed after this record, and no run has used it
yet.

The ECO stage
-------------

The routed block came out with more margin than run 16's (setup +0.215 against +0.107 ns, hold +0.041
against +0.012 ns), and the first pass had little to do (``run17/eco_log.txt``)::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup 0.215 hold 0.041 ns
    eco: u_pixel_align/word[103]$_DFF_PN0_/Q drove 310 fF (limit 300): 1 of 2 loads behind eco_loadbuf_1 at 1138.8 691.7 um
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.212 hold 0.045 ns
    eco: result kept: setup 0.215 -> 0.212 ns, hold 0.041 -> 0.045 ns, route violations 0 -> 0, antenna violations 0 -> 0
    eco: pass 1 left setup 0.2123 hold 0.0451 slew 0 capacitance 0: no further pass

The load buffer was legalized 91.4 um from where repair put it. The pass rerouted 104 nets, 95 of them
clock nets with the trunk rule or a port, which the ECO reroutes in every pass so that extraction can
order them (an open item of the README). It took 26 minutes, and the second pass did not
run, since nothing was left for it.

Sign-off
--------

``run17/signoff_summary.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
            fail slew/func/typ_1p20V_25C: 220.36 ps (at most 150), u_steer/queue[638]$_DFF_PN0_/CLK; 3 of 12611 pins over

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 16
   * - slack
     - PASS. Setup +0.212 ns at the slow corner, ``u_steer/head_half[2]`` to ``u_packer/sym[0]``; hold
       +0.045 ns at the fast corner, ``u_scramble/lfsr[19]`` to ``u_sdp/audio_entry[213]``
     - setup +0.107 ns, hold +0.012 ns
   * - electrical
     - PASS
     - 1 pin over 300 fF
   * - clocks
     - FAIL. 3 clk_link register clock pins over 150 ps at the typical corner in both modes, 213.65 to
       220.36 ps; port skew passes
     - PASS
   * - design, size, structure, equiv, crossings, antenna, placement, bench, coverage, grid, parasitics,
       corners, macros, exceptions, constrained, sdc, lvs, routing, power, gatesim, mutants, ir, drc, rtl,
       goals
     - PASS (power 71.82 mW; drop 1.84 / 1.97 mV; gatesim 18 of 18; mutants 27 of 30 and 19 of 20)
     - PASS

The three pins are ``u_steer/queue[638]``, ``[657]`` and ``[660]``, on the leaf net
``clknet_2_2__leaf_u_steer_g_group_2_group_clk_copy_1`` of six registers, whose ``buf_16`` driver stands
at (2215, 658) um while these registers sit 690 to 930 um away near the north edge. Their slew is 276 ps
at the slow corner too, where sign-off does not judge it. The tree stage's leaf buffers for far pins
(``flow/clock_leaves.tcl``) serve ``clk_rx`` pins only, and the slew estimate after the tree did not flag
these. Run 16 passed this check; where its placement put this gate copy's registers was not compared. It stands in ``signoff/pending`` as
``h2dp:clocks``, and no attempt at its cause was made in this session.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check after the tree (``clock_tree_cts``)
     - PASS at both corners, clk_link 2.378 / 0.503 ns slow
   * - ECO stage (``eco_stage``)
     - PASS, status 0: the first pass was kept, and no second pass ran
   * - scan shift
     - PASS, 8 chains, 12,611 flops
   * - X check
     - PASS, 5 control outputs known after the reset
   * - clock check on the routed block (``clock_tree``)
     - FAIL. clk_link skew 0.673 ns at the slow corner against 0.6 ns, insertion 2.417 ns; 1.164 / 0.350 ns
       fast; clk_rx 2.431 / 0.705 ns slow (``run17/clock_final_*.txt``). Not listed in ``signoff/pending`` of
       ``3cb950f``, so ``make signoff`` failed on it
   * - floorplan
     - FAIL, listed: 37 other cells in the channels (run 16: 12), among them the audio FIFO's capture
       gates, ``u_packet``'s audio and SDP word gates, ``buf_8`` long-wire repeaters and a repair buffer
       (``run17/floorplan.txt``)

The routed block's clk_link skew is new. The same check read 0.406 ns on the global-route database with Steiner wire estimates and
0.675 ns on the routed block before the ECO (``run17/clock_route_slow.txt``), so the ECO did not cause
it. The earliest sinks, at 1.744 ns, are east-region registers of ``u_steer``, ``u_sdp`` and
``u_packer`` hung directly on level-6 tree buffers (``clkbuf_6_45_0_clk_link_regs``, ``clkbuf_6_37_0``,
``clkbuf_6_44_0`` and others), and the latest, at 2.417 ns, is the video0 SRAM's ``B_CLK`` behind the
tree's balancing delay buffer ``delaybuf_34``. Run 16's routed block read 0.458 ns with the same flow,
so how much of this is the placement that the channel order changed was not separated.

Read sink by sink against the global-route database with Steiner wire estimates, most sinks moved by
-0.07 to +0.12 ns, while the video0 SRAM's ``B_CLK`` moved by +0.325 ns and bank 0's capture registers
by +0.275 ns. On the path to that ``B_CLK`` (``run17/video0_bclk_path.txt``), the net from the tree's
balancing buffer ``delaybuf_31`` to ``delaybuf_32`` carries 0.182 pF routed against 0.050 pF estimated,
which slows ``delaybuf_32`` from 0.100 to 0.207 ns, and the net of ``u_video_fifo/delaybuf_35`` doubles
from 0.108 to 0.229 pF. The chain's buffers ``delaybuf_29`` to ``delaybuf_31`` stand at y = 1,160 um, just above the video0
SRAM (y = 1,019 to 1,156 um, x = 752 to 1,454 um), and ``delaybuf_32`` to ``delaybuf_34`` at y = 1,002 um,
below it, beside its pins. The net between them is 183 um in a straight line, which the Steiner
estimate takes, but the SRAM blocks Metal1 to Metal4 there, and 0.182 pF is the capacitance of some
900 um of routed wire, which fits a route round the SRAM's end (the route itself was not read). The tree builder placed that chain
across the macro, and nothing after the tree moved it. A count on the tree stage's database of the
clock connections, driver to load, whose every L-shaped route would cross an SRAM found 59 in run 17
and 48 in run 16 (a Tcl script on ``4_cts.odb``, not kept in the repository), so run 17's case is one
of many that the Steiner estimate reads short. Without that branch the skew would still
be about 0.62 ns. It stands in
``signoff/pending`` as ``clock_tree`` with these figures, and no attempt at its cause was made in this
session.

Trial: leaf buffers for far clk_link pins
-----------------------------------------

After the run, its placed database went through the tree stage again (ORFS ``do-4_1_cts``, twelve
threads) with ``flow/clock_leaves.tcl`` giving clk_link register clock pins more than 600 um from their
driver a buffer of their own, as it does for clk_rx pins beyond 400 um (``run17/trial_leaves_cts.txt``).
Six clk_link pins joined, and five more buffers went in, among them two for the three pins that failed
sign-off::

    clock leaves: clknet_2_2__leaf_u_steer_g_group_2_group_clk_copy_1, 1 loads up to 136 ps, buffer at 2018.4 1394.8 um
    clock leaves: clknet_2_2__leaf_u_steer_g_group_2_group_clk_copy_1, 2 loads up to 140 ps, buffer at 2056.3 1222.8 um
    clock leaves: 19 buffers for register clock pins over 150 ps or 400 um from their driver

The tree's figures after the stage are those of run 17 (clk_link 2.378 / 0.503 ns slow, 1.098 / 0.265 ns
fast; clk_rx 2.403 / 0.584 ns slow), so the buffers did not move the tree's extremes. Whether the
routed slew then passes was not seen, since the trial was not routed. The change is in the flow for the
next run (``flow/clock_leaves.tcl``).

Flow bring-up on run 17
-----------------------

``make layer-rc slack-correlation margin-table`` ran on run 17's databases once its sign-off had
written the SPEF (three threads on cores 12 to 14, beside the sign-off), with the figures in
``run17/layer_rc.txt``, ``run17/slack_correlation.txt`` and ``run17/margin_table.txt``:

* Layer RC: Metal2 to Metal5 within -0.4% to +5.4% of OpenRCX in capacitance and 0.4% in resistance, met.
* Slack correlation: 52 of the 100 worst clk_link endpoints beyond 0.37 ns, mean +0.385 ns (run 16: 44,
  +0.337 ns), still listed.
* Margin table: no endpoint lost at any stage. The worst slack moved by -0.361, -0.263, -0.023 and
  -0.003 ns from placement, the tree, global route and the routed block to sign-off, each within its
  stage's margin of 0.5, 0.3, 0.2 and 0.1 ns. The clock rows show the skew rising by 0.27 ns from the
  global-route database, read with Steiner wire estimates, to the routed block.

The layout pictures are ``run17/layout.png`` (the whole die) and ``run17/channel_a.png`` and
``run17/channel_b.png`` (the two SRAM channels).
