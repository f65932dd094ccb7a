Run 9: make signoff from a clean checkout, in one piece
=======================================================

Run 9 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``cf4bd57``, run once
from start to end with no file changed in the clone and no stage started by hand. It is on the RTL of
commit ``abaca28`` (the ``rx_pixel_align`` change of ``053c247`` came later) and runs the flow on cores 0
to 11 with twelve threads, in a clone whose ``build/`` is a cache folder.

Changes against run 8
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - after its detailed route the ECO stage extracts again until every net is ordered and reaches
       all its pins, rerouting the nets that fail, at most five times
     - run 8's ECO left 84 clock nets with the trunk rule open: the incremental router had replaced
       a segment with a one-point path (``clknet_0_clk_link`` lost its Metal3 run to the east branch)
   * - cells within 12 um of a new or resized cell may move when the ECO legalizes
     - with every other cell locked, a hold buffer on a ``u_pixel_align`` word path was legalized
       so far from its pins that a nor4_1 drove 0.30 pF (5.9 ns, setup -6.84 ns)
   * - the ECO's result is kept only if extraction reads its setup, hold and route violations no worse
       than the routed block's
     - a rejected ECO leaves the routed block to the final stage, and the stage is recorded as failed
   * - the clock check after the tree and the ECO stage record their status, and the signoff target
       judges them at the end
     - run 8's make target stopped at the ECO stage when the listed check passed
   * - side well keep-outs reach 6 um past the back edge of each SRAM
     - run 8's GDS broke NW.b1 at the outer back corners of the audio and SDP SRAMs, where a fill cell
       in the row below the back strip stood 1 um from the SRAM's n-well
   * - the flow on twelve pinned cores, and sign-off beside the project's own checks
     - run 8 took 5 h 46 min with its stops

Placement, clock tree and global route
--------------------------------------

Synthesis is that of run 8 (63,207 logic cells). With the longer side keep-outs placement gives 74,051
cells at 53.5% utilization and -1.616 ns before repair (run 8: 74,019 cells, -1.587 ns). The floorplan
check on the placed database finds 8 cells in the channels (tie cells and the SRAM wrappers'
inverters) and no fault in the keep-outs. The clock tree moved 83 far loads to nearer branches.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - Run 8
     - Run 9
   * - setup WNS after the tree
     - +0.214 ns
     - +0.209 ns
   * - hold WNS after the tree, slow / fast
     - +0.213 / +0.097 ns
     - +0.213 / +0.076 ns
   * - clk_link insertion and skew after the tree, slow
     - 2.820 / 0.491 ns
     - 2.790 / 0.498 ns
   * - clk_link insertion and skew after the tree, fast
     - 1.337 / 0.257 ns
     - 1.359 / 0.270 ns
   * - global-route overflow
     - 0 (Metal2 51.8%, Metal3 51.9%)
     - 0 (Metal2 50.6%, Metal3 50.9%)
   * - setup WNS at global route
     - +0.166 ns
     - +0.195 ns
   * - hold WNS at global route, slow / fast
     - +0.012 / -0.206 ns
     - -0.374 / -0.277 ns
   * - cells, standard-cell area at global route
     - 81,187, 1,517,535 um2
     - 80,324, 1,505,067 um2

Insertion at the slow corner is 90 ps over the 2.7 ns limit after the tree (``clock_tree_cts``). Hold
repair at global route stopped on RSZ-0064 after 45 buffers with 178 endpoints found, and left -0.374
ns, for the ECO stage to take up on extracted wires.

Detailed route
--------------

Detailed routing took 1 h 22 min on twelve threads, including four rounds of antenna repair (60, 7, 3
and 0 violations), and ended with no violations (run 8: four, the short by the SDP SRAM).

ECO stage
---------

Extraction of the routed block in the ECO's own session ordered every net and reached all pins, and
read setup -0.018 ns and hold -0.409 ns in the flow's constraints. The stage then added 67 repair
buffers (19 slew, 31 fanout and 53 capacitance violations) and 70 hold buffers, resized 10 cells, and
let 1,735 cells beside the 147 new or changed ones move while legalizing. The largest move of a new
cell was still 402 um::

    eco: 147 new or changed cells, 1735 placed cells beside them free to move
    eco: largest legalization move of a new or changed cell 402.3 um (fanout31102)

Its 594 nets were routed with no violation left. The extraction checks then worked as intended: the
port nets ``clk_link`` and ``clk_rx`` could not be ordered, their reroute left 85 trunk-rule clock nets
only partly reached, and the reroute of those left every net whole::

    eco: round 1: extraction could not order 2 nets and only partly reached 0 (clk_link clk_rx), rerouted
    eco: 5_4_eco_after: 85 nets partly extracted, worst slack setup -3.737 hold -0.123 ns
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup -3.737 hold -0.018 ns
    Error: eco.tcl, 229 eco: result rejected: worst setup slack -3.737 ns against -0.018 ns before

Hold came to -0.018 ns, but setup fell to -3.737 ns, and the result was rejected, so the final stage
took the routed block. The two worst paths run through the new fanout buffers that legalization took
far from their loads, each a ``buf_1`` driving about half a picofarad::

     7    0.478    3.001    2.175    4.856 ^ fanout31116/X (sg13g2_buf_1)
     8    0.384    2.421    2.223    7.079 ^ fanout31115/X (sg13g2_buf_1)
    ...
    -3.737   slack (VIOLATED)   rst_rx_n to u_deskew_fail_event/src_toggle, recovery
     8    0.546    3.417    2.775    9.633 ^ fanout31106/X (sg13g2_buf_1)
    -2.791   slack (VIOLATED)   u_flush/fifo_clear to B_MEN of the video 2 SRAM

``fanout31102`` drives seven scan enables at about (245, 800) um from (204, 404) um, next to its driver.
Freeing the cells within 12 um did not make room where the receive logic is packed, so the next step is
to legalize with every cell free, as the flow's own repair does, and reroute the nets of every cell
that moved. The trunk-rule clock nets also broke again wherever the router passed near them, which
points at that rule itself; building the tree without it, or taking it off before the ECO, is the other
candidate.

The run 8 ECO database was the bad input of these checks (the commands of ``make test-eco-checks``, run by
hand before the target was written): 84 nets partly reached, then 2 unordered, then 6, then none, and rejected at setup
-6.844 ns against +0.21 ns.

Final stage and project checks
------------------------------

The final stage ran from the routed block. The flow's own report found both supplies in one piece
(``run09/flow_ir.txt``, the flow's default feed, 1.57% drop on VDD and 2.08% on VSS), and its
extraction read setup +0.504 ns and hold -0.409 / -0.299 ns at slow / fast
(``run09/final_timing.txt``). The project's checks, as the make target ran them::

    check clock_tree_cts failed (exit 2): listed miss
    check eco_stage failed (exit 2): listed miss
    check_size: 63207 logic cells, PASS
    scan_shift: PASS 8 chains, 12471 flops
    xcheck: PASS 5 control outputs known after the reset
    check_clock slow: PASS      (clk_link 2.632 ns insertion, 0.537 ns skew)
    check_clock fast: PASS      (clk_link 1.310 ns, 0.263 ns)
    check_floorplan: 11 failures (415 cells in the channels), listed miss

Sign-off
--------

The ``signoff run`` inside the make target, in both modes, beside the project's checks
(``run09/signoff_summary.txt``)::

    SIGNOFF FAIL h2dp (not signed off): 21 passed; failed: rtl, routing, drc, lvs, record;
    open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, placement, crossings, antenna, equiv, bench, parasitics, coverage,
       corners, grid, exceptions, constrained, sdc, macros, power, ir, gatesim, mutants, goals
     - pass (gatesim 18 of 18, mutants 27 of 30 and 19 of 20, power 71.6 mW)
   * - routing, lvs, drc
     - clean: no route violation, every net on its pins, and no marker of the main rules (run 8: one
       short to VDD and two NW.b1 markers). They fail only because their rows still stood in
       ``signoff/pending``, now removed. Density and the extra rules were not run
   * - record
     - ``runs/signoff.csv`` written by this run (14 figures); it failed only on its stale row
   * - rtl
     - 336 registers' next states and 10 SRAM write enables differ from the RTL, with 91 RTL
       registers and 26 netlist registers left without a partner. Run 8 passed the same check on the
       same RTL, the flop names of the two final netlists are the same, and gatesim and equiv pass,
       so the cause is not known yet (``h2dp:rtl``)
   * - slack
     - setup -0.585 ns at 16 ``u_pixel_align`` word flops, hold -0.543 / -0.354 / -0.228 ns at the
       scan inputs of the video FIFO's write address registers, in both modes
   * - electrical
     - 16 slew pins (worst 3.473 ns) and 27 capacitance pins (worst 524 fF) at the slow corner
   * - clocks
     - clock slew 720.7 ps, 69 of 12,471 pins over 150 ps (run 8: 813 ps, 74)

The run took 4 h 26 min from the clone to the verdict: 31 minutes to placement, 11 to the tree, 18 to
global route, 1 h 22 min of detailed routing, 43 minutes of ECO, 20 of finishing and 56 of sign-off.

What it decided
---------------

The longer keep-outs cleared NW.b1, and the route closed with no violation, so routing, lvs and drc
are clean on the main rules. The ECO now fails safe, but it does not yet help: the next step is to
legalize its cells with every cell free, and to take the trunk rule off the clock nets or build the
tree without it. The clock-slew and electrical misses come from drivers behind an SRAM row. A trial
through the tree on two cores put each bank's write clock gate, address registers and enable gates in
its channel, and cut the gated write trees from 185 to 420 um tall to 11 um, with one clock pin over
150 ps at placement estimates instead of four. That change is not in the repository yet.

A change of ``rx_pixel_align`` that gives each output pixel its own copy of the line rotation (largest
select fan-out 819 down to 9, proved equal to the old module) was written for the setup miss, but global
placement stopped on it with RSZ-2008 at the ``rx_rst_n`` net, so it was backed out and waits for a
flow fix.
