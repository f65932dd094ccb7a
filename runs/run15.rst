Run 15: make signoff from a clean clone of 3ac91e9
===================================================

Run 15 is the first full run with the clock gate copies, the buffer at each clock pin, the grouped leaf
buffers (``ac95c86``) and the reset port buffers (``f079b9f``): ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of ``3ac91e9`` with an empty build folder, started at 05:24 UTC on 2026-12-26 on twelve
threads pinned to cores 0 to 11, and left alone until it ended at 08:44 (3 h 20 min). Its RTL is that of
run 14. Beside it ran ``make test-eco-checks`` on cores 12 and 13 (two threads), the one-thread mutant
proofs on core 14 until 07:36, before the gate checks started there, and a few one-thread analysis
sessions (the correlation trial on run 14's block below, the naming trial) on cores 10 and 11, which the
flow shared for a few minutes each. It was meant as the release run, and it is not one: its ECO stage
stopped at its start on a fault of the clock gate copies, described below.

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
     - 64,631 cells with tie cells and port buffers (sign-off's ``synth_cells``), as run 14
     - 3 min
   * - placement (``run15/place_timing.txt``)
     - +0.911
     - -0.672 / -0.276, repaired after the tree
     - 72,080 cells, 53.6% of the core; both reset ports buffered by the hook, no RSZ-2008
     - 14 min
   * - clock tree (``run15/cts_timing.txt``)
     - +0.323
     - +0.219 / +0.085
     - clk_link 2.352 / 0.540 ns slow, 1.079 / 0.270 ns fast (``run15/clock_cts_*.txt``): the clock check
       passes at both corners (run 14: 3.326 / 0.866 ns)
     - 6 min
   * - global route (``run15/grt_timing.txt``)
     - +0.307
     - +0.229 / -0.079, one clk_rx scan input left by the stage's hold repair (RSZ-0064)
     - no overflow, Metal2 49.9%, Metal3 48.6% (``run15/grt_congestion.txt``), 59 hold buffers
     - 14 min
   * - detailed route
     -
     -
     - no violation; three antenna rounds (4, 2 and 1 nets, 12 diodes), then none
     - 75 min
   * - routed block with fill, extracted (ECO start, both clocks)
     - +0.347
     - -0.021 (worst of both corners)
     - 90 nets only partly extracted: the ECO stopped here (``run15/eco_log.txt``)
     -
   * - sign-off (``run15/signoff_summary.txt``), on the routed block without ECO
     - +0.377
     - -0.021 fast, one endpoint in each mode
     -
     - 46 min

The placement, tree and global-route rows come from the flow's own reports on placement and global-route
estimates. Detailed routing took 75 minutes against run 14's 58, three of them in antenna rounds.

The ECO stage
-------------

The ECO extracts the routed block with OpenRCX, reads the SPEF back and refuses to start when a net is
only partly annotated, since its repair would then work on wires it cannot see. Here 90 nets were, all
of them at the clock gate copies of ``ac95c86`` (``run15/eco_log.txt``)::

    eco: 5_4_eco_before: 90 nets partly extracted, worst slack setup 0.347 hold -0.021 ns
    Error: eco.tcl, 28 eco: extraction of the routed block cannot order  and only partly reaches clknet_leaf_16_clk_link ...
    [WARNING STA-1648] 5_4_eco_before_slow.spef line 2813811, instance u_steer/g_group\[0\].u_group_gate/copy_4/u_cell:GATE not found

The copies were created in the top module with names under their gate's module path
(``u_steer/g_group[0].u_group_gate/copy_4/u_cell``). The netlist is hierarchical, so when the SPEF is
read back such a name is looked up as a path through ``u_steer``, where no instance ``copy_4`` exists, and
every pin of the copy is dropped from its net: the copy's output net, its enable and test enable, and the
clock nets that feed it. The make target then took the routed block on to fill and GDS without repair,
and its ``eco_stage`` check failed, unlisted.

The naming trial renamed the 41 copies of run 15's routed block and their output nets to names without a
hierarchy separator, in the top module's own name space as the tree's buffers are, and ran the ECO's
extraction again: ``eco: trial_names: 0 nets partly extracted, worst slack setup 0.347 hold -0.021 ns``.
``7bd9b21`` names the copies so. The functional SDC found clock gate enables by the name ``*/u_cell/GATE``,
which a renamed copy would no longer match, so it now finds them by their cell; its written constraints
on run 15's block are the same line for line before and after.

Sign-off's own extraction and timing read every net (its ``parasitics`` check passes), so the sign-off
figures below are the routed block's, with nothing of the ECO in them.

Sign-off
--------

``run15/signoff_summary.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 14
   * - slack
     - setup +0.377 ns at every corner (worst clk_link path ``cfg_rsp_ready`` into the enable of
       ``u_cfg_port/u_spare_gate``, worst clk_rx +0.857 ns); hold -0.021 ns at the fast corner in both
       modes at one endpoint, ``u_audio_fifo/sram_wr_data[31]`` to the scan input of
       ``u_sdp_fifo/sram_wr_data[0]``; shift-mode removal at ``u_link_reset/stage1`` +0.208 ns
     - setup +0.157 ns after its ECO; removal -0.133 ns
   * - electrical
     - ``port_buffers`` passes. Capacitance: 4 pins over at the slow corner (``place12049/X`` 395.2 fF,
       ``place14361/X`` 324.3 fF), 1 at typical and fast; slew: 1 pin, ``u_sdp_fifo/u_sram/_6_/A``
       2.52 ns against 2.507 ns, on the net of ``place12049``
     - reset ports unbuffered; no capacitance or slew pin over after its ECO
   * - clocks
     - clock slew 213.78 ps at ``u_packet/sdp_wr_data[16]/CLK`` at the typical corner, 1 of 12,611 pins;
       port skew passes in both modes
     - 181.27 ps at 4 ``u_steer`` pins
   * - design, size, structure, equiv, crossings, antenna, placement, bench, coverage, grid, parasitics,
       corners, macros, exceptions, constrained, sdc, lvs, routing, power, gatesim, mutants, ir, drc, rtl,
       goals
     - PASS (power 71.86 mW; gatesim 18 of 18; mutants 27 of 30 and 19 of 20)
     - PASS

The worst path of every path group, mode and corner is in ``run15/worst_paths.txt``, with the full worst
setup and hold path of each clock. The slack and capacitance misses are the ECO's work: its first pass on
run 14 took the routed block from -0.294 to +0.157 ns and split two drivers over 300 fF. The clock slew at
``u_packet/sdp_wr_data[16]`` is not, since the ECO adds no clock cell.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check after the tree (``clock_tree_cts``)
     - PASS: clk_link 2.352 ns and 0.540 ns of skew at the slow corner, 1.079 and 0.270 ns at the fast
   * - ECO stage (``eco_stage``)
     - FAIL, not listed: status 2, the pass stopped at its start (above)
   * - scan shift of the final netlist
     - PASS in the run, on core 14 alone: 8 chains, 12,611 flops, 5,054 cycles in 387 s
   * - X check of the final netlist
     - PASS, 5 control outputs known after the reset
   * - clock check on the routed block (``clock_tree``)
     - PASS: clk_link 2.309 ns and 0.474 ns of skew at the slow corner with sign-off's capacitance scale
       (``run15/clock_final_slow.txt``), 1.132 and 0.248 ns fast. clk_rx, which has no limit of its own,
       reads 2.604 and 0.879 ns slow
   * - floorplan
     - FAIL, listed: 14 cells in the channels outside the plan's content (run 14: 44), among them five
       buf_8 long-wire repeaters, the audio FIFO's and ``u_packet``'s gates and one ``u_steer`` gate copy
       (``run15/floorplan.txt``)

The target's own verdict was a failure, on sign-off and on the ECO stage.

``make test-eco-checks`` ran beside the run on cores 12 and 13 (two threads) on run 8's routed ECO
database, and passed as a whole for the first time (``run15/test_eco_checks.txt``, 4 h 18 min): the ECO's
result checks found 84 nets only partly extracted after the first reroute, rerouted them in three rounds,
and rejected the result at -6.759 ns against the 0.210 ns it started from.

Before and after the tree changes
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - clk_link after the tree, slow (ns)
     - 3.326 / 0.866
     - 2.352 / 0.540
   * - clk_link on the routed block, slow at sign-off's scale (ns)
     - 2.910 / 0.767
     - 2.309 / 0.474
   * - setup WNS after the tree (ns)
     - -0.580
     - +0.323
   * - setup WNS of the routed block before any ECO (ns)
     - -0.294
     - +0.347
   * - shift-mode removal at ``u_link_reset/stage1`` (ns)
     - -0.133
     - +0.208
   * - clock pins over 150 ps
     - 4
     - 1
   * - cells in the channels outside the plan
     - 44
     - 14

Flow bring-up measurements
--------------------------

These ran on run 15's databases after the run, on cores 0 to 7, with the scripts of ``c6771be``
(``make layer-rc``, ``make slack-correlation`` and ``make margin-table`` with ``BUILD`` at run 15's folder,
``SIGNOFF_SPEF_DIR`` at its sign-off parasitics and ``CORRELATION_FINAL_CLOCK`` at its final clock check).
Run 15 has no ECO, so its final block is the routed block with fill, and the margin table's route and
sign-off rows compare the same wires.

Layer RC on the routed block (``run15/layer_rc.txt`` and ``.csv``), the slow corner's estimate against
OpenRCX times 1.12 over each layer's routed length. The fitted values come from run 4's block::

    layer     length um  R est ohm  R rcx ohm   R diff  C est fF  C rcx fF   C share   C diff
    Metal2    1700604.2   775480.6   772489.8    +0.4% 302313.01 303812.46 320693.17    -0.5%
    Metal3    2340576.2  1050733.8  1048968.4    +0.2% 475424.85 479089.31 454295.40    -0.8%
    Metal4     939352.6   411410.1   411084.2    +0.1% 165406.84 163782.38 170936.53    +1.0%
    Metal5     847032.9   373514.4   373348.2    +0.0% 168597.66 157505.55 158264.61    +7.0%
    layer_rc: PASS, 0 of 8 figures outside 10%

Slack correlation (``run15/slack_correlation.txt`` and ``.csv``), the 100 worst clk_link endpoints of
the global-route estimate against sign-off's slow SPEF::

    difference (extracted - estimated): mean +0.374 ns, standard deviation 0.287 ns, from -0.146 to +0.893 ns
    worst slack: estimated 0.307 ns, extracted 0.387 ns over 8583 endpoints
    slack_correlation: FAIL, 63 of 100 endpoints beyond 0.370 ns

Margin table (``run15/margin_table.txt``, ``.csv`` and ``.rst``), clk_link, setup at the slow corner and
hold at the fast corner::

    stage     setup WNS       TNS  hold WNS     dWNS     dTNS    dhold  setup lost  hold lost
    place         0.911     0.000    -0.026   -0.524   +0.000   +0.038           0          0
    cts           0.323     0.000     0.085   +0.065   +0.000   -0.073           0          0
    grt           0.307     0.000     0.099   +0.081   +0.000   -0.087           0          0
    route         0.416     0.000     0.012   -0.029   +0.000   +0.000           0          0
    sign-off      0.387     0.000     0.012   +0.000   +0.000   +0.000           0          0

    stage     slow ins    skew  fast ins    skew   d slow   d fast
    cts          2.352   0.540     1.079   0.270   -0.043   +0.053
    grt          2.170   0.467     0.943   0.236   +0.139   +0.189
    route        2.309   0.474     1.132   0.248   +0.000   +0.000
    final        2.309   0.474     1.132   0.248   +0.000   +0.000

No endpoint that met setup or hold at a stage failed at sign-off. With the new tree the shifts to
sign-off are small after placement: +0.065 ns from the tree, +0.081 ns from global route and -0.029 ns
from detailed route, all inside the stated margins (0.3, 0.2 and 0.1 ns). Placement reads 0.524 ns better
than sign-off, which its margin of 0.5 ns nearly covers and the tree stage's repair takes up. The margins
are kept.

The slack correlation's estimate
--------------------------------

The gap lies in the global-route estimate, not in the extraction or the ECO, and the estimate was read
path by path on run 14's block (``run15/path_words_left_run14.txt``, ``u_steer/words_left[4]``, the
widest endpoint at +0.885 ns). Its data path took 5.80 ns on the global-route estimate against 5.10 ns on
sign-off's SPEF, with most of its nets 1 to 3 fF heavier, and the clock port net read 0.567 pF
against 0.363 pF. The estimate routes each net between the centres of its global-route cells, about 9 um
apart here, so short nets come out long: run 14's global routes totalled 7.70 m against 6.05 m routed.

Two estimates were tried on the same global-route databases, both without any change to the flow:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Endpoints beyond 0.37 ns
     - Mean difference (ns)
     - Worst slack, estimated against sign-off (ns)
   * - global routes, run 14 (the flow's)
     - 46 of 100
     - +0.334
     - 0.201 / 0.160
   * - global routes with the wire RC times 0.786, the routed over global-route length, run 14
       (``run15/slack_correlation_run14_scaled.txt``)
     - 10 of 100
     - +0.022
     - 0.588 / 0.160
   * - Steiner estimate with the fitted wire RC, run 14 (``run15/slack_correlation_run14_steiner.txt``)
     - 0 of 100
     - -0.008
     - 0.439 / 0.160
   * - global routes, run 15 (the flow's)
     - 63 of 100
     - +0.374
     - 0.307 / 0.387
   * - Steiner estimate, run 15 (``run15/slack_correlation_steiner.txt``)
     - 1 of 100 (``u_encode/lane1[21]`` scan input, +0.651 ns)
     - +0.012
     - 0.532 / 0.387

A single scale moves the mean but not the spread: the long nets of the configuration port's paths then
read 0.47 ns optimistic while the short nets of ``u_steer`` still read 0.4 ns pessimistic. The Steiner
estimate on the routed placement correlates within the limit on run 14 and misses by one endpoint on run
15. ``make slack-correlation CORRELATION_GRT_PARASITICS=placement`` reproduces it. The flow's repair at
global route still runs on the global-route estimate, which the ORFS stage script sets, so the measured
result stays the global-route one and is listed as ``slack_correlation``.

Trial: the ECO on run 15's routed block with the copies renamed
----------------------------------------------------------------

From run 15's routed block (``5_route_pre_eco.odb``) with the 41 copies renamed as ``7bd9b21`` names them,
the ECO's first pass ran on four threads on cores 8 to 11 (``flow/eco.tcl`` of ``7bd9b21``)::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup 0.347 hold -0.021 ns
    eco: place14361/X drove 320 fF (limit 300): 1 of 1 loads behind eco_loadbuf_1 at 1609.9 1145.3 um
    eco: 3 drivers over their capacitance limit split
    eco: 195 nets to reroute
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.345 hold 0.034 ns
    eco: result kept: setup 0.347 -> 0.345 ns, hold -0.021 -> 0.034 ns, route violations 0 -> 0, antenna violations 0 -> 0

ORFS's finishing steps then wrote its final block and GDS in the same folder, and sign-off ran on it in a
clone of ``3ac91e9`` with run 15's synthesis netlist.

``run15/signoff_summary_trial_eco.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

Against run 15's own sign-off, electrical and slack now pass: setup +0.374 ns, hold +0.027 ns, no pin
over its capacitance or slew limit. Clock slew still fails at the same pin, 213.79 ps at
``u_packet/sdp_wr_data[16]/CLK``, which the ECO does not touch (the next trial below). The record check
compared the figures with the ``runs/signoff.csv`` of ``3ac91e9``, which was run 14's, so it failed on
setup, hold, wire length and excepted endpoints by design of the trial. This is the closest that any
block of this RTL has come to sign-off, but it is a stitched block and not a run of one commit.

Trial: leaf buffers for far clk_rx pins
---------------------------------------

Run 15's one clock slew miss, ``u_packet/sdp_wr_data[16]/CLK`` at 213.78 ps, is a register 665 um from
the buf_16 that drives it and three registers next to the buffer, at the end of ``u_packet``'s SDP word
gate tree (``clknet_3_5_0_u_packet/sdp_word_clk``, 218 fF in sign-off's typical SPEF). The tree stage's
placement estimate read 88 ps there at the slow corner, so the slew rule of the leaf buffers (150 ps)
passed it by, while other pins 550 to 700 um from their driver read 60 to 110 ps at sign-off. The tree
stage now also gives a leaf buffer to register clock pins more than 400 um from their driver. Both
trials ran from run 15's placement (``3_place.odb``) through the tree stage on one thread on core 14:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk_link slow, insertion / skew (ns)
     - clk_link fast (ns)
     - Setup / hold WNS (ns)
     - Leaf buffers, hold buffers
   * - run 15 (slew rule only)
     - 2.352 / 0.540
     - 1.079 / 0.270
     - +0.323 / +0.085
     - 6, 1,996
   * - far pins of both clocks (19 pins; ``run15/clock_cts_trial_leaves_all_slow.txt``)
     - 2.420 / 0.608, FAIL
     - 1.109 / 0.299
     - +0.323 / +0.085
     - 22, 2,024
   * - far clk_rx pins only (9 pins; ``run15/clock_cts_trial_leaves_*.txt``)
     - 2.352 / 0.540
     - 1.079 / 0.270
     - +0.323 / +0.085
     - 12, 2,032

A buffer at a far clk_link pin adds its delay to the latest branches, which took clk_link past its skew
limit, so the rule is limited to clk_rx (committed with this record). The sign-off slew of the new leaves
is known only after a routed run.

Trial: channel fences
---------------------

The 14 cells in the channels are cells that repair, the tree and hold repair add after the channel
cells are released, and the soft blockages do not keep detailed placement out. The trial put an
exclusive region over each channel, whose group was the 1,322 channel cells that ``flow/channels.tcl``
places there, so that detailed placement keeps every other cell out. It ran in a clone of ``7874abb``
on eight threads on cores 0 to 7 from synthesis:

* created with the channel cells before global placement, the fence stopped it at once
  (``[ERROR GPL-0304] RePlAce diverged at initial iteration``): the placer takes a region's group as a
  placement of its own, and this one holds only fixed cells;
* created after global placement, where the channel cells are released, detailed placement after the
  placement repair failed its own check, with 145 channel cells not on a site and 4 outside their region
  (``DPL-0006``, ``DPL-0008``);
* with the region boxes snapped inward to whole rows and sites, 94 channel cells were still not on a
  site (``DPL-0006``), all of them capture and write data flops of the channel rows.

Why the legalizer cannot hold the channel rows inside a fence was not found in the time left, and
nothing of the trial is committed. The floorplan row stays open.

Not run or not judged
---------------------

Sign-off did not run the kit's extra DRC rules or the density check. The hand-off views that the run
built are not committed, and no release was made: the release run has to be a full run with the copies
named as ``7bd9b21`` names them. The ECO trial's block is stitched from run 15's routed block and a pass
of the ECO of a later commit, so its figures stand beside run 15's and not in the README's table. The
leaf buffer trial was not routed.
