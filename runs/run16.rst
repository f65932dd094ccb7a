Run 16: make signoff from a clean clone of 51094f9
===================================================

Run 16 is the first full run with the clock gate copies named in the top module (``7bd9b21``) and the
leaf buffers for far ``clk_rx`` pins (``7874abb``): ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of ``51094f9`` with an empty build folder, started at 11:17 UTC on 2026-12-26 on twelve threads
pinned to cores 0 to 11, ended at 16:10 (4 h 53 min). Its RTL is that of runs 14 and 15. Beside it ran the
bench and mutant work of ``4175e88`` on cores 12 and 13 until 12:47, and from 14:47 the trial below,
whose finishing steps ran on those two cores and whose sign-off, not pinned, overlapped the last hour of
run 16's own. It was meant as the release
run, and it is not one: the ECO's first pass was rejected by its acceptance rule.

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
     - 64,631 cells with tie cells and port buffers, as runs 14 and 15
     - 3 min
   * - placement (``run16/place_timing.txt``)
     - +0.911
     - -0.672 / -0.276, repaired after the tree
     - 72,080 cells, 53.6% of the core, the same figures as run 15
     - 14 min
   * - clock tree (``run16/cts_timing.txt``)
     - +0.323
     - +0.218 / +0.085
     - clk_link 2.352 / 0.540 ns slow, 1.079 / 0.270 ns fast, clk_rx 2.408 / 0.607 ns slow
       (``run16/clock_cts_*.txt``); the clock check passes at both corners
     - 6 min
   * - global route (``run16/grt_timing.txt``)
     - +0.228
     - +0.208 / +0.074
     - no overflow, Metal2 49.9%, Metal3 48.4% (``run16/grt_congestion.txt``)
     - 14 min
   * - detailed route
     -
     -
     - no violation after 42 minutes; then five antenna rounds on 40, 6, 1, 1 and 1 violations (72, 22,
       1, 1 and 1 diodes inserted), after which none was left
     - 100 min
   * - routed block with fill, extracted (ECO start, both clocks)
     - +0.107
     - +0.012 (worst of both corners)
     - 0 nets partly extracted; one driver over 300 fF (``run16/eco_log.txt``)
     -
   * - ECO pass 1, extracted
     - +0.043
     - +0.043
     - the driver split, 39 hold buffers, 407 nets rerouted, two antenna rounds; rejected
     - 45 min
   * - sign-off (``run16/signoff_summary.txt``), on the routed block without ECO
     - +0.107
     - +0.012 fast
     -
     - 78 min

The ECO stage
-------------

With the copies renamed, the ECO's extraction read every net, and its first pass did what it is for
(``run16/eco_log.txt``)::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup 0.107 hold 0.012 ns
    eco: place13494/X drove 330 fF (limit 300): 1 of 1 loads behind eco_loadbuf_1 at 1145.3 997.9 um
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.043 hold 0.043 ns
    Error: eco.tcl, 271 eco: result rejected: worst setup slack 0.043 ns against 0.107 ns before

Hold repair works to a margin of 0.05 ns and may spend setup slack down to zero on the paths that it
buffers, so setup fell by 64 ps while staying positive. The acceptance rule then in force rejected any
slack more than 20 ps worse than before, so the stage failed and the finishing stage took the routed
block unrepaired. ``77ac72e`` keeps a pass whose setup and hold slacks stay at or above zero, and still
rejects one that ends negative or adds route or antenna violations (a Tcl check of the procedure on run
16's figures, on run 8's bad ECO of ``make test-eco-checks`` and on three made-up cases gave the expected
verdicts; ``make test-eco-checks`` itself was not run again).

Sign-off
--------

``run16/signoff_summary.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
     - Run 15
   * - slack
     - PASS. Setup +0.107 ns at the slow corner, ``u_rate/window_count[0]`` to ``window_count[12]``;
       hold +0.012 ns at the fast corner, ``u_packer/frame_bytes[5]`` to ``live_bytes[3]``
     - setup +0.377 ns; hold -0.021 ns at one scan input
   * - electrical
     - FAIL. 1 pin over 300 fF at the slow corner in both modes, ``place13494/X`` 328.9 fF; no slew pin
     - 4 capacitance pins and 1 slew pin
   * - clocks
     - PASS, clock slew and port skew in both modes
     - 213.78 ps at ``u_packet/sdp_wr_data[16]/CLK``
   * - design, size, structure, equiv, crossings, antenna, placement, bench, coverage, grid, parasitics,
       corners, macros, exceptions, constrained, sdc, lvs, routing, power, gatesim, mutants, ir, drc, rtl,
       goals
     - PASS (power 71.82 mW; gatesim 18 of 18; mutants 27 of 30 and 19 of 20)
     - PASS

The clock slew pin of run 15 is gone with the leaf buffers for far ``clk_rx`` pins, and hold passes
without the ECO. The worst setup path is now a 13-bit ripple incrementer in ``u_rate``: 24 stages of
minimum-size NAND, NOR and inverter cells, 6.66 ns from clock to data, with the launch and capture
flops on one leaf (``run16/worst_paths.txt``). It was not the worst path in run 15 and the flow's
repair left it alone, since its slack stayed positive at every stage. The capacitance pin is the ECO's
work, as the trial below shows.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check after the tree (``clock_tree_cts``)
     - PASS at both corners
   * - ECO stage (``eco_stage``)
     - FAIL, status 2: the first pass was rejected (above). Not listed in ``signoff/pending`` of
       ``51094f9``, so ``make signoff`` failed on it as well as on sign-off
   * - scan shift
     - PASS, 8 chains, 12,611 flops
   * - X check
     - PASS, 5 control outputs known after the reset
   * - clock check on the routed block (``clock_tree``)
     - PASS. clk_link 2.250 / 0.458 ns slow, 1.100 / 0.227 ns fast; clk_rx 2.642 / 0.899 ns slow
       (``run16/clock_final_*.txt``)
   * - floorplan
     - FAIL, listed: 12 other cells in the channels (run 15: 14), five ``buf_8`` long-wire repeaters, a
       repair buffer, the audio FIFO's capture gate, ``u_packet``'s audio word gate, a ``u_steer`` gate
       copy, a ``u_packet`` write data register and two more (``run16/floorplan.txt``)

Trial: run 16's ECO pass kept
-----------------------------

To see what ``77ac72e`` gives without another five-hour run, the rejected pass's routed database
(``5_4_eco_routed.odb``, written before the acceptance check) was put in place of run 16's routed block in
a copy of its build folder, in a clone of ``77ac72e``. ORFS's finishing steps (``do-finish``, ``do-gds``) ran
on two threads on cores 12 and 13, and then ``make signoff`` with ``-o final`` and ``ECO_PASSES=1``, so that
the stage's status read 0 and no second pass ran. The acceptance rule of ``77ac72e`` gives the same
verdict on the pass's figures (``eco: result kept: setup 0.107 -> 0.043 ns, hold 0.012 -> 0.043 ns``
in the Tcl check). ``run16/signoff_summary_trial_eco.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Trial (ECO pass 1 kept)
   * - setup, slow corner
     - +0.107 ns
     - +0.043 ns
   * - hold, fast corner
     - +0.012 ns
     - +0.009 ns
   * - capacitance pins over 300 fF
     - 1
     - 0
   * - power
     - 71.82 mW
     - 71.83 mW

Electrical now passes, with every other sign-off check, and the project checks pass except the listed
floorplan row. The record check compared the figures with the ``runs/signoff.csv`` of ``77ac72e``, which
was run 15's (setup +0.377 ns, 878 excepted endpoints), so it failed by design of the trial. Against run
16's figures the setup difference, 64 ps, would lie within the check's 0.148 ns. This is a stitched block
and not a run of one commit, so it stands here and not in the README's table.

Two figures show how thin this is. Hold repair worked to +0.043 ns on the ECO's extraction, while sign-off's worst
hold, +0.009 ns, is at an input port path, ``rx_ch1[74]`` to ``u_align1/word_new[74]`` (+0.023 ns in run 16
without ECO), which the ECO read at or above +0.043 ns. Why the two read that port path 34 ps apart was not
found. The worst setup path is the same ``u_rate``
counter, 64 ps slower. Whether the hold buffers or the 85 clock nets that the ECO reroutes in every
pass cost those 64 ps was not read. A full run with ``77ac72e`` can be expected near +0.04 ns of setup and
+0.01 ns of hold, met but with little to spare (worst paths in ``run16/worst_paths_trial_eco.txt``).

The layout pictures are ``run16/layout.png`` (the whole die) and ``run16/channel_a.png`` and
``run16/channel_b.png`` (the two SRAM channels).

Flow bring-up on run 16
-----------------------

``make layer-rc slack-correlation margin-table`` ran on run 16's databases after the run (12 threads,
14 minutes), with the figures in ``run16/layer_rc.txt``, ``run16/slack_correlation.txt`` and
``run16/margin_table.txt``:

* Layer RC: Metal2 to Metal5 within -0.8% to +7.0% of OpenRCX in capacitance and 0.4% in resistance, met.
* Slack correlation: 44 of the 100 worst clk_link endpoints beyond 0.37 ns, mean +0.337 ns (run 15: 63,
  +0.374 ns), still listed.
* Margin table: no endpoint lost at any stage, because no endpoint fails setup at sign-off. The worst
  slack fell by 0.804 ns from placement to sign-off, more than placement's margin of 0.5 ns (run 15:
  -0.524 ns), so that margin no longer covers the measured shift; from the tree -0.215 ns and from global
  route -0.121 ns, within their margins of 0.3 and 0.2 ns. The placement margin was not changed.

Not done in this run
--------------------

No views were committed, since the run is not the release run. The antenna rounds of
detailed routing took about 35 minutes. A first reading of the log said that the last rounds inserted no
diode and left the same net; read again in the session of run 17, the log shows one diode inserted in
each of the last three rounds (``GRT-0015``) and no violation after the last one. Which net they were on was
not read, and the routed block passes sign-off's antenna check.
