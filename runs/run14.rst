Run 14: make signoff from a clean clone of 7874255
===================================================

Run 14 is the first run of one commit from synthesis to sign-off with nothing carried over: ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``7874255`` with an empty build folder, started at
00:01:58 UTC on 2026-12-26 on twelve threads pinned to cores 0 to 11, and left alone until it ended. Its
RTL is that of ``d0f69a2`` (the rotation copies of ``rx_pixel_align``, the reset distribution, the line
and part-window checks, ``PACKETS_DROPPED`` and the registered window end of ``link_rate``), and its flow
is the one that run 13's trials judged. Beside it ran only single-thread and two-thread trials on cores
12 to 14 (the tree trials below, the bench work and ``make test-eco-checks``).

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
     - 64,631 cells with tie cells and port buffers (sign-off's ``synth_cells``)
     - 2 min
   * - placement (``run14/place_timing.txt``)
     - +0.837
     - -0.675 / -0.277, repaired after the tree
     - 72,108 cells, 53.6% of the core
     - 15 min
   * - clock tree (``run14/cts_timing.txt``)
     - -0.580 at ``u_rate/window_count[12]``
     - +0.123 / +0.051
     - clk_link 3.326 / 0.866 ns slow, 1.372 / 0.315 ns fast (``run14/clock_cts_*.txt``): the clock
       check fails at the slow corner
     - 7 min
   * - global route (``run14/grt_timing.txt``)
     - +0.201
     - +0.182 / +0.090
     - no overflow, Metal2 50.7%, Metal3 50.1% (``run14/grt_congestion.txt``)
     - 17 min
   * - detailed route (``5_2_route.odb``, clk_link only, sign-off's capacitance scale)
     - +0.082
     - +0.068 fast
     - no violation, no antenna violation
     - 58 min
   * - routed block with fill, extracted (ECO start, both clocks)
     - -0.294
     - -0.064 (worst of both corners)
     - 
     - 
   * - ECO pass 1, kept (``run14/eco_log.txt``)
     - +0.157
     - +0.029 (worst of both corners)
     - 2 drivers over 300 fF split, 151 new or changed cells, 1,100 nets rerouted with the 94 clock
       nets among them, two antenna rounds, then none
     - 
   * - ECO pass 2, rejected by its own check
     - +0.107
     - +0.037 (worst of both corners)
     - setup worse than the start of the pass (0.157 ns), so the final stage took pass 1's block
     - both passes 30 min
   * - sign-off (``run14/signoff_summary.txt``)
     - +0.157
     - function mode passes at every corner; shift-mode removal -0.133 / -0.115
     - 
     - 60 min

The placement, tree and global-route rows come from the flow's own reports on placement and global-route
estimates, the detailed-route row from ``make margin-table`` below, and the ECO rows from the ECO's
extraction, which reads every clock at sign-off's capacitance scale.

Sign-off
--------

``run14/signoff_summary.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 12
   * - rtl
     - PASS, 6 of 6 items, on this final netlist (the ``tool:`` row ``h2dp:rtl`` is removed)
     - 336 registers read as differing
   * - antenna
     - no violation; FAIL only because the row ``h2dp:antenna`` still stood (removed)
     - 1 net
   * - slack
     - setup +0.157 ns, hold met in function mode at every corner; shift-mode removal -0.133 ns slow,
       -0.118 ns typical, -0.115 ns fast, at 3 endpoints from ``rst_link_n`` to
       ``u_link_reset/stage1`` (open)
     - hold -0.011 ns
   * - electrical
     - no capacitance or slew pin over; ``port_buffers`` fails: ``rst_link_n`` and ``rst_rx_n`` meet logic
       with no buffer (open)
     - 5 capacitance pins
   * - clocks
     - clock slew 181.27 ps at ``u_steer/queue[753]/CLK`` at the typical corner, 4 of 12,611 pins over;
       port skew passes in both modes (open)
     - 272.6 ps at 6 pins, port skew 1.278 ns
   * - design, size, structure, equiv, crossings, grid, bench, placement, parasitics, corners, coverage,
       macros, exceptions, constrained, sdc, lvs, power, gatesim, routing, drc, ir, mutants, goals
     - PASS (power 72.15 mW; gatesim 18 of 18; mutants 26 of 30 and 19 of 20 with this commit's bench)
     - PASS

The worst path of every path group, mode and corner is in ``run14/worst_paths.txt`` (made by
``scripts/worst_paths.py`` from sign-off's reports), with the full path of the worst setup (slow) and
hold (fast) path of each clock in each mode. In function mode the worst clk_link setup path is
``cfg_rsp_ready`` into the enable of ``u_cfg_port/u_spare_gate`` (+0.162 ns), and the worst clk_rx path
ends at ``u_packet/packets_dropped[14]`` (+0.157 ns).

Two misses share one cause. The global placement hook holds every net of the reset synchronizers out
of the resizer, the workaround for RSZ-2008 of run 13, and that included the nets of the two reset
ports. Port buffering, which follows the hook, skips held nets, so ``rst_link_n`` and ``rst_rx_n`` drive
the synchronizers' first flops directly: sign-off's ``port_buffers`` item fails, and without the buffer's
delay the shift mode's removal check at ``u_link_reset/stage1`` misses. Leaving the port nets to the port
buffering brought RSZ-2008 back at the new buffer's output (trial L below), so the hook now buffers the
two reset ports itself and holds only the net behind the buffer.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check after the tree (``clock_tree_cts``)
     - FAIL, listed: clk_link 3.326 ns and 0.866 ns of skew at the slow corner; fast passes
   * - ECO stage (``eco_stage``)
     - PASS: the first pass was kept
   * - scan shift of the final netlist
     - FAIL in the run: the simulation timed out after 1,800 s. It runs on core 14, which the tree
       trials below shared at the time (its cone trace took 135 s there). Run again alone on core 0 on
       the same netlist after the run: PASS, 8 chains, 12,611 flops, 5,054 cycles in 386 s
       (``run14/scan_shift_rerun.txt``). The in-run failure is listed as ``scan_shift``.
   * - X check of the final netlist
     - PASS, 5 control outputs known after the reset
   * - clock check on the routed block (``clock_tree``)
     - FAIL, not listed before this run: clk_link 2.790 ns and 0.749 ns of skew at the slow corner with
       nominal extraction (``run14/clock_final_slow.txt``); fast passes (1.366 and 0.318 ns). Read again
       with sign-off's slow capacitance scale, which the check applies from this record on: 2.910 and
       0.767 ns
   * - floorplan
     - FAIL, listed: 44 cells in the channels outside the plan's content (``run14/floorplan.txt``)
   * - ``check-synth-proved``
     - FAIL, listed; it stood in for the rtl check, which now passes, and is removed with its row

The target's own verdict was therefore a failure on sign-off, the scan shift time-out and the routed
clock check, the last two not listed when the run started.

Flow bring-up measurements
--------------------------

These ran on run 14's databases after the run, on cores 1 to 13, with the scripts of ``4baabbe``
(``make layer-rc``, ``make slack-correlation`` and ``make margin-table`` with ``BUILD`` at run 14's
folder and ``SIGNOFF_SPEF_DIR`` at its sign-off parasitics). A first pass with the scripts of
``6e603e2`` gave wrong figures and was not kept: it read the constraints without the tree built, so
the port budgets of the stages after the tree were those of ideal clocks (-0.98 ns of hold at the
configuration port's flops), it read the nominal extraction into both corners, and it compared the slow
corner's estimate (1.12 times the fitted capacitance) with the nominal extraction, which made every
layer read 10 to 17% high.

Layer RC on the routed block of run 14 (``run14/layer_rc.txt``, ``run14/layer_rc.csv``), the slow
corner's estimate against OpenRCX times 1.12, over each layer's routed length. The fitted values come
from run 4's block, so this block was not used to fit them. Metal1 carries no routing (the platform's
lowest routing layer is Metal2)::

    layer     length um  R est ohm  R rcx ohm   R diff  C est fF  C rcx fF   C share   C diff
    Metal2    1719956.9   784305.5   780901.0    +0.4% 305753.31 307711.91 326120.95    -0.6%
    Metal3    2398979.9  1076952.4  1074969.7    +0.2% 487287.99 494788.71 468539.12    -1.5%
    Metal4    1010160.1   442421.8   442939.4    -0.1% 177875.05 180191.76 188050.50    -1.3%
    Metal5     927922.8   409184.3   409133.7    +0.0% 184698.40 176718.08 176699.88    +4.5%
    layer_rc: PASS, 0 of 8 figures outside 10%

Slack correlation (``run14/slack_correlation.txt`` and ``.csv``): the 100 worst clk_link endpoints at
global route against sign-off's slow SPEF on the final block::

    difference (extracted - estimated): mean +0.334 ns, standard deviation 0.325 ns, from -0.126 to +0.885 ns
    worst slack: estimated 0.201 ns, extracted 0.160 ns over 8542 endpoints
    slack_correlation: FAIL, 46 of 100 endpoints beyond 0.370 ns

The worst slack agrees within 41 ps, but 46 endpoints read 0.37 ns or more better at sign-off than at
global route (run 4: mean +0.466 ns). The widest are ``u_steer/words_left`` and ``u_packer/line_left``
and ``line_words`` (+0.6 to +0.9 ns). Over the same 100 endpoints the extraction of detailed route's
own result (at sign-off's scale, the route table of the margin table) reads a mean of +0.347 ns against
the global-route estimate, and sign-off -0.013 ns against that extraction, so the gap lies in the
global-route estimate and not in the ECO between them. The check stays open.

Margin table (``run14/margin_table.txt``, ``.csv`` and ``.rst``), clk_link, setup at the slow corner
and hold at the fast corner::

    stage     setup WNS       TNS  hold WNS     dWNS     dTNS    dhold  setup lost  hold lost
    place         1.102     0.000    -0.090   -0.943   +0.000   +0.157           0          0
    cts          -0.580    -0.694     0.051   +0.739   +0.694   +0.016           0          0
    grt           0.201     0.000     0.099   -0.041   +0.000   -0.032           0          0
    route         0.082     0.000     0.068   +0.077   +0.000   -0.001           0          0
    sign-off      0.160     0.000     0.067   +0.000   +0.000   +0.000           0          0

    clk_link insertion and skew by stage (ns), shifts are the last row minus stage
    stage     slow ins    skew  fast ins    skew   d slow   d fast
    cts          3.326   0.866     1.372   0.315   -0.416   -0.073
    grt          3.314   0.976     1.312   0.367   -0.404   -0.013
    route        2.919   0.766     1.313   0.312   -0.009   -0.014
    final        2.910   0.767     1.299   0.311   +0.000   +0.000

No endpoint that met setup or hold at a stage failed at sign-off. The stated margins (0.5 ns at
placement, 0.3 ns after the tree, 0.2 ns at global route, 0.1 ns at detailed route) cover the measured
shifts of the later stages: global route to sign-off moved the worst clk_link slack by -0.041 ns and
detailed route by +0.077 ns. Placement's 0.5 ns does not cover its -0.943 ns, which the tree stage's
repair takes up; the tree stage's own figure is the worst of the run (-0.580 ns at
``u_rate/window_count[12]``), and its repair to 0.3 ns did not reach it. The margins are kept as they
are for the next run, whose tree stage changes (trial K3 below reads +0.706 ns there).

The insertion rows use placement estimates up to global route and extraction at sign-off's scale after
it. Global route's estimate reads the tree 0.40 ns later than the routed block at the slow corner.

Trials on run 14's placement: the clock tree
--------------------------------------------

Run 13 left two questions about the clock tree: why the register tree of clk_link sat behind nine
balancing delay buffers on the newer RTL, and why a buffer at the pin made things worse. Both were
read on trial J's tree before any change (``run14/clock_paths_trial_J.txt``). The builder pads every
branch to its deepest one, and the deepest unpadded branch was a gated tree: the 192 registers behind
``u_steer/g_group[0].u_group_gate`` spread from x = 891 to 2,376 um, so the gate's own tree took 1.0 ns
from the gate to its farthest flop. Every other branch, the register tree among them, was padded up to
that. Ahead of the builder's tree, the port net took 0.58 ns to its first buffer, 200 um from the pin:
the SDC drives the clock port with a buf_4, and the builder left that net 2.75 mm long up to both tree
roots (0.56 pF). A buf_16 at the pin, put in after the tree on trial J's database, took clk_link from
3.364 to 2.970 ns with the skew unchanged (0.626 to 0.625 ns); before the tree (run 13's trial I) it
had cost the balance, because the builder then builds from the buffer's output without balancing its
register tree against the others. Repeaters from the pin towards the SRAM tree's root gained no more.

Three changes came out of this (``a0850ad``, narrowed in ``ac95c86``), each tried from run 14's own
placement (``3_place.odb`` of the clone) through the tree stage, and two of them through global route,
on one thread on core 14 beside the run:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk_link slow, insertion / skew (ns)
     - clk_link fast (ns)
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
   * - run 14 (builder, clock reparent, leaf buffers at the mean of all slow pins of a net)
     - 3.326 / 0.866
     - 1.372 / 0.315
     - -0.580
     - 0.051
   * - trial K: a copy of every clock gate whose registers span over 500 um, one per region of at
       most 500 um, before the tree (29 gates, 88 copies), and a buf_16 at each clock pin after it
     - 2.576 / 0.682
     - not measured
     - +0.726
     - 0.099
   * - trial K2: K, and a leaf buffer for each group of slow clock pins within 100 um
     - 2.468 / 0.574
     - 1.150 / 0.300
     - +0.709
     - 0.098
   * - trial K3: K2 with the copies for clk_link's gates only (8 gates, 44 copies)
     - 2.473 / 0.579
     - 1.156 / 0.306
     - +0.706
     - 0.092

In trial K the latest clk_link registers (2.576 ns) sat behind one leaf buffer that the leaf repair had
put at the mean position of two registers 1,900 um apart, each on a 950 um wire. The same branch drove
the link reset synchronizers' leaf at the southwest corner, 1,964 um away, where the register tree has no
branch. With one leaf buffer per group of nearby pins, trial K2 passes the clock check after the tree at
both corners (``run14/clock_cts_trial_K2_slow.txt`` and ``_fast.txt``), the first tree to do so. Run
14's own setup miss after the tree, ``u_rate/window_count[12]`` at -0.580 ns, is gone in all three
trials, since a shallower gated tree brings each gate's clock closer to its registers'.

Trial K2 did not hold at global route: its repair there inserted 182 hold buffers (run 14: 5) and the
stage ended at -0.837 ns on ``u_packet/aud_wr_data[27]``, a clk_rx path whose data arrived 2.9 ns later
than the same endpoint's in run 14, with no overflow (``run14/grt_timing_trial_K2.txt``). The copies of
clk_rx's gates are the main change that touches that domain, so trial K3 splits only clk_link's gates,
which is what the insertion and skew limits are about. Its clk_rx skew after the tree is 0.543 ns (run
14: 0.616 ns, K2: 0.907 ns). At global route K3 took 24 hold buffers and ended with no overflow
(30.2% of the resources) at -0.200 ns on one clk_rx endpoint, ``u_packet/packets_dropped[4]``, whose
counter was also run 14's worst clk_rx path at sign-off (+0.157 ns); clk_link's worst was +0.15 ns
(``run14/grt_timing_trial_K3.txt``, run 14 at global route: +0.201 ns). The ECO of run 14 took its
routed block from -0.294 to +0.157 ns, so K3's flow goes into the next run.

Not kept: repeaters every 600 um on every clock load over 600 um from its driver (106 buffers) raised
clk_link to 2.707 ns and 0.824 ns of skew, and a new branch beside the nearest branch of the same level
for far loads found no clk_link branch within half the distance of the outlying registers.

Trial L: the reset ports' buffers
---------------------------------

From run 14's floorplan (``2_floorplan.odb`` of the clone), global placement with the reset ports'
nets no longer held. Port buffering then buffered both ports, and global placement stopped with
``[CRITICAL RSZ-2008] buffering pin input2361/X: wire step options empty`` at the new buffer's output,
the failure that the hold was put in for. The hook now inserts a buf_2 at each reset port itself and
holds the net behind it (committed with this record).
Its first try also buffered the clock, scan enable and test mode ports, whose nets reach the
synchronizers too; it was stopped and the hook limited to ports with reset pins. With that (trial L3,
four threads on cores 10 to 13), the hook printed::

    reset port rst_link_n: buffer rst_link_n_port_buf at 49.9 0.5 um
    reset port rst_rx_n: buffer rst_rx_n_port_buf at 60.0 0.5 um
    reset nets kept out of placement repair: 81

and global placement and its repair ran through with no RSZ-2008. After detailed placement the worst
setup slack read +0.038 ns, a recovery path from a link reset copy to ``u_timing_crossing/dst_data[57]``
(``run14/place_timing_trial_L3.txt``), against run 14's +0.837 ns on twelve threads. The flow repeats
exactly only at one thread count, and the trial ran at four, so this does not isolate the hook's share.
The removal miss and the port-buffer item are sign-off checks, so only the next full run shows whether
they pass.

Not run or not judged
---------------------

Sign-off did not run the kit's extra DRC rules or the density check (its notes say why), and the hand-off
views that the run built are not committed, so the rebuilt check had nothing to compare. The clock check
on the routed block used nominal extraction in the run; its figures with sign-off's capacitance scale
come from the same check run afterwards. ``make test-eco-checks`` was started again on run 8's ECO
database on two threads beside the run and stopped in its first reroute round to free the cores, so it
has still not passed as a whole. Trials K3 and L were not routed.
