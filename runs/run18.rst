Run 18: make signoff from a clean clone of 1b8ace4
===================================================

Run 18 is the first full run with deterministic channel cells (``72e9948``), leaf buffers for clk_link
register clock pins more than 600 um from their driver (``50d9abb``) and the tree stage's mirroring of
clock buffers parked beside an SRAM (``1b8ace4``, ``flow/clock_detour.tcl``). ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of ``1b8ace4`` with an empty build folder, on twelve threads
pinned to cores 0 to 11, from 22:42 UTC on 2026-12-26 to 03:37 UTC on 2026-12-27 (4 h 55 min). Its RTL is that of
runs 14 to 17. Beside it, the two mutant proofs of this session ran on cores 12 and 13 until about
23:35, and the tree-stage trials below on cores 12 to 14 until 01:00. During its sign-off the flow bring-up and the pictures ran on cores 12 and 13, and a last tree-stage trial
(trial W) on cores 12 and 13.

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
     - 64,631 cells with tie cells and port buffers, as runs 14 to 17
     - 3 min
   * - placement (``run18/place_timing.txt``)
     - -0.649
     - -0.674 / -0.276, repaired after the tree
     - 72,095 cells, 53.6% of the core (run 17: 72,139 cells, +0.416 ns)
     - 17 min
   * - clock tree (``run18/cts_timing.txt``)
     - +0.256
     - +0.254 / +0.052
     - clk_link 2.672 / 0.639 ns slow, 1.200 / 0.299 ns fast (``run18/clock_cts_*.txt``): the clock check
       fails on skew at the slow corner; 1,940 hold buffers
     - 9 min
   * - global route (``run18/grt_timing.txt``)
     - -0.608
     - +0.022 / -0.181
     - no overflow, Metal2 50.4%, Metal3 48.9% (``run18/grt_congestion.txt``); the stage's repair reached
       +0.205 ns of setup, and hold repair then stopped with RSZ-0064 after 135 buffers
     - 21 min
   * - detailed route
     -
     -
     - no violation; two antenna rounds on 33 and 4 violations, after which none was left
     - 81 min
   * - routed block with fill, extracted (ECO start, both clocks)
     - -0.467
     - -0.151 (worst of both corners)
     - 0 nets partly extracted; two drivers over 300 fF (``run18/eco_log.txt``)
     -
   * - ECO pass 1, extracted
     - -0.332
     - -0.010
     - the two drivers split, 3 cells resized, 209 hold buffers, 2,040 nets rerouted (126 clock nets), one
       antenna round; kept, with a negative slack and one slew pin left
     - 30 min
   * - ECO pass 2, extracted
     - +0.299
     - +0.051
     - 2 cells resized, 37 hold buffers, 654 nets rerouted (112 clock nets), one antenna round; kept, one
       slew pin left
     - 30 min
   * - sign-off (``run18/signoff_summary.txt``)
     - +0.299 (clk_rx; clk_link +0.388)
     - -0.053 fast
     - one slew and one capacitance pin over
     - 48 min

The clock tree and global route
-------------------------------

The placement differs from run 17's from the channel cells on, as ``72e9948`` was bound to do, and its
setup slack reads -0.649 ns where run 17's read +0.416 ns. After the tree the clock check fails on
clk_link skew at the slow corner (0.639 ns against 0.6 ns; run 17: 0.503 ns). The mirroring moved 17
buffers in 11 groups, but the same stage without it gives the same figures (``run18/trial_sram_sinks.txt``,
trial X), so it did not cause the miss. The latest sink is video4's ``B_CLK`` at 2.672 ns, at the end of
seven balancing delay buffers, three in the channel above the audio SRAM and four in the channel below
video2, so the chain's straight-line wire crosses two SRAMs. The earliest, at 2.033 ns, are east-region
registers behind the ``clk_link_regs`` tree. ``clock_tree_cts`` was not listed in ``signoff/pending``, so
``make signoff`` fails on it.

At global route the stage's setup repair reached +0.205 ns, and its hold repair then stopped at -0.192 ns
at ``u_video_fifo/g_write[0].data[7]`` after 135 buffers (RSZ-0064). The stage ended at -0.608 ns of
setup on ``u_packet/packets_dropped[3]`` (clk_rx), behind ``u_sdp_fifo/wr_ptr[1]``, which drove 0.325 pF
with 2.04 ns of slew on the global-route estimate, and -0.181 ns of hold at the fast corner.

Trial Z on the same placement (``run18/trial_sram_sinks.txt``) moved each SRAM clock pin at the end of
such a chain to the nearest ungated leaf of its clock that it reaches without crossing an SRAM, removed
the chain, and gave the pin a new chain of ``buf_16`` in its own channel up to the mean register arrival
of its clock. The tree then reads 2.554 ns of insertion and 0.521 ns of skew at the slow corner and passes
at both corners, and the global-route stage ends at +0.201 ns of setup and +0.039 ns of hold with 22 hold
buffers. It is in the flow from ``c646221``, after this run started, so no full run has used it.

The ECO stage
-------------

The routed block came out at -0.467 ns of setup and -0.151 ns of hold (``run18/eco_log.txt``)::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup -0.467 hold -0.151 ns
    eco: u_sdp_fifo/wr_ptr[1]$_DFF_PN0_/Q drove 340 fF (limit 300): 3 of 5 loads behind eco_loadbuf_1 at 1472.4 1152.3 um
    eco: u_pixel_align/word[40]$_DFF_PN0_/Q drove 310 fF (limit 300): 1 of 2 loads behind eco_loadbuf_2 at 1089.1 992.2 um
    [INFO RSZ-0032] Inserted 209 hold buffers.
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup -0.332 hold -0.010 ns
    eco: result kept: setup -0.467 -> -0.332 ns, hold -0.151 -> -0.010 ns, route violations 0 -> 0, antenna violations 0 -> 0
    eco: left for a further pass: setup -0.3317 hold -0.0099 slew 1 capacitance 0
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.299 hold 0.051 ns
    eco: result kept: setup -0.332 -> 0.299 ns, hold -0.010 -> 0.051 ns, route violations 0 -> 0, antenna violations 0 -> 0

In the first pass, setup repair on the extracted block reached +0.188 ns, and the pass ended at
-0.332 ns on ``u_packet/packets_dropped[3]`` once it was legalized and rerouted (a repaired inverter
in ``u_cfg_port`` moved 92.9 um). Since a negative slack was left, the second pass ran, resized two
cells on that path and added 37 hold buffers, and was kept. Both passes left one slew pin, and the ECO
runs at most two.

Sign-off
--------

``run18/signoff_summary.txt``, both modes::

    SIGNOFF FAIL h2dp (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; open: rebuilt; not applicable: lock, frozen, levels, faults, record
            fail hold/func/fast_1p32V_m40C: -0.053134 ns (at least 0), cfg_req_data[12] to u_cfg_port/pin_data[12]$_DFF_PN0_/D; 2 of 25473 endpoints miss, by 0.08144 ns in all
            fail slew/func/typ_1p20V_25C: 284.29 ps (at most 150), u_steer/queue[655]$_DFF_PN0_/CLK; 4 of 12611 pins over
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_video_fifo/g_bank[3].u_sram/u_macro/B_ADDR[7] 0.6063 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_audio_fifo/g_capture[3].captured[5]$_DFF_PN0_/Q 300.9 fF (at most 300)
            fail registers: 344 of 12652 registers' next states differ from the RTL: u_msa.last, u_msa.sym[0], u_msa.sym[10], u_msa.sym[11], u_msa.sym[126] and 339 more

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 17
   * - slack
     - FAIL. Setup +0.299 ns at the slow corner (``u_sdp_fifo/wr_ptr[0]`` to ``u_packet/packets_dropped[2]``,
       clk_rx), clk_link +0.388 ns; hold -0.053 ns at the fast corner from the input ``cfg_req_data[12]`` to
       ``u_cfg_port/pin_data[12]``, 2 endpoints
     - PASS, setup +0.212 ns, hold +0.045 ns
   * - electrical
     - FAIL. One slew pin (video3's ``B_ADDR[7]``, 0.606 ns against 0.595 ns) and one capacitance pin
       (``u_audio_fifo/g_capture[3].captured[5]``, 300.9 fF)
     - PASS
   * - clocks
     - FAIL. 4 register clock pins over 150 ps at the typical corner, 284.29 ps at ``u_steer/queue[655]``;
       port skew passes
     - FAIL, 3 pins, 220.36 ps
   * - rtl
     - FAIL. 344 registers and 10 SRAM inputs (``A_MEN`` and ``A_WEN`` of video banks 0 to 4) not proved:
       102 differ, 242 have no partner and 16 are undecided in ``points.txt``
     - PASS, 6 of 6
   * - rebuilt
     - OPEN, listed: the committed views are run 17's
     - not listed then
   * - design, size, structure, placement, equiv, antenna, bench, crossings, coverage, grid, parasitics,
       corners, exceptions, constrained, sdc, lvs, macros, drc, power, routing, gatesim, ir, mutants, goals
     - PASS (power 73.10 mW; drop 1.55 / 1.99 mV; gatesim 18 of 18; mutants 27 of 30 and 19 of 20)
     - PASS

The hold miss is at an input of the configuration port, whose budget follows the mean clock arrival
(0.952 ns at the fast corner) while ``u_cfg_port/pin_data[12]`` is clocked at 1.183 ns. The ECO ended
at +0.051 ns of hold on its own reading, from the SDC written at the tree stage, so its port budgets did
not follow the routed tree; that this is the whole difference was not checked. The four clock pins are
loads of ``clknet_2_1__leaf_u_steer/g_group[2].group_clk``, whose ``buf_16`` stands at (1894, 1003) um
in the channel below the video1 SRAM while ``u_steer/queue[655]``, ``[660]`` and ``[664]`` sit above or
beside it, 218 to 361 um away in a straight line. The far-pin rule measured the straight line, so they
got no buffer; it measures the detour from ``dadd3ee`` on (trial W). The rtl check passed on run 17's
final netlist of the same RTL, and its failure here was not investigated in this session. The electrical
pins were left by the ECO, which ran its two passes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check after the tree (``clock_tree_cts``)
     - FAIL at the slow corner, clk_link 2.672 / 0.639 ns (fast 1.200 / 0.299 ns passes). Not listed, so
       ``make signoff`` fails on it
   * - ECO stage (``eco_stage``)
     - PASS, status 0: both passes kept
   * - scan shift
     - PASS, 8 chains, 12,611 flops
   * - X check
     - PASS, 5 control outputs known after the reset
   * - clock check on the routed block (``clock_tree``)
     - FAIL, listed. clk_link 2.818 ns of insertion and 0.906 ns of skew at the slow corner against 2.7 and
       0.6 ns (run 17: 2.417 / 0.673 ns); 1.454 / 0.549 ns fast; clk_rx 3.113 / 1.269 ns slow
       (``run18/clock_final_*.txt``)
   * - floorplan
     - FAIL, listed: 22 other cells in the channels (run 17: 37), among them ``u_steer`` group gates, the
       audio FIFO's capture gate 1, ``buf_8`` long-wire repeaters and repair buffers (``run18/floorplan.txt``)

The routed block's clock is worse than run 17's. The margin table's clock rows read clk_link at 2.506 ns
of insertion and 0.616 ns of skew on the global-route database with Steiner wire estimates and 2.822 ns and
0.915 ns on the routed block before the ECO, so the tree grew by about 0.3 ns between the estimate and the
routed wire, as run 17's did on one SRAM chain, and not in the ECO. The SRAM clock chains of this tree
cross SRAMs (above), and ``c646221`` replaces them; no full run has used that yet.

Flow bring-up on run 18
-----------------------

``make layer-rc slack-correlation margin-table`` ran on run 18's databases once its sign-off had
written the SPEF (two threads on cores 12 and 13, beside the sign-off), with the figures in
``run18/layer_rc.txt``, ``run18/slack_correlation.txt`` and ``run18/margin_table.txt``:

* Layer RC: Metal2 to Metal5 within -0.3% to +4.9% of OpenRCX in capacitance and 0.4% in resistance, met.
* Slack correlation: 54 of the 100 worst clk_link endpoints beyond 0.37 ns, mean +0.322 ns (run 17: 52,
  +0.385 ns), still listed.
* Margin table: no setup endpoint lost at any stage, and sign-off's clk_link setup slack (+0.388 ns) is
  better than every stage's (+0.260, +0.256, +0.179 and -0.011 ns at placement, the tree, global route
  and the routed block before the ECO). Hold is lost at 2 endpoints from placement, the tree and global
  route: the configuration inputs of ``u_cfg_port`` that fail hold at sign-off (below). The clock rows are
  those of the project check above.

The layout pictures are ``run18/layout.png`` (the whole die) and ``run18/channel_a.png`` and
``run18/channel_b.png`` (the two SRAM channels).
