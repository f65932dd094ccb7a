Runs
====

One row per flow run that decided something. Figures are from the slow corner (1.08 V, 125 C) unless a column says otherwise. WNS and TNS are setup slack in functional mode, with placement parasitics up to the clock tree, global-route parasitics at global route and OpenRCX extraction after detailed routing. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - 1
     - 20:43 tree, before commit ``cbbb9ae``
     - detailed placement
     - -1.383 (reported -6.481 during placement)
     - -10.124
     - -0.656
     - not routed
     - not run
     - 1,416,713
     - ``run01.rst``
   * - 2
     - 20:54 tree, before commit ``cbbb9ae``
     - clock-tree trial, global-route trial
     - -1.926
     - -5.085
     - -0.656
     - 0
     - not run
     - 1,415,724
     - ``run02.rst``
   * - 3
     - commit ``3b188fd``
     - clock-tree trial, global-route trial
     - +0.508 (placement), -1.786 (global route, stock tree)
     - 0, -114.6
     - -0.656, -3.380
     - 0
     - not run
     - 1,414,325
     - ``run03.rst``
   * - 4
     - commit ``3b188fd`` (flow of commit ``9683be0``)
     - GDS (ECO skipped)
     - +0.402 (clock tree), -1.911 (global route), -1.601 (sign-off)
     - 0, -41.231, sign-off: 147 endpoints, -88.75
     - +0.134 / +0.097 (clock tree); -0.334 / -0.689 (global route); -0.200 / -0.517 (sign-off, slow / fast)
     - 0 (after three failed attempts)
     - 0 router violations, 0 antenna violations
     - 1,632,087
     - ``run04.rst``
   * - 5
     - commit ``3b188fd``
     - stopped in global placement (fences)
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - not reached
     - ``run05.rst``
   * - 6
     - commit ``abaca28`` (ring-buffer ``link_steer``, registered lock level; flow of ``6c606c0``)
     - global route (stopped during overflow iterations)
     - -3.327 (placement, before timing repair), -1.405 (clock tree)
     - -67.530, -13.326
     - -0.673 / -0.273 (placement); +0.148 / +0.040 (clock tree, slow / fast)
     - not converged after 29 + 9 extra iterations
     - not routed
     - 1,525,636 (clock tree)
     - ``run06.rst``
   * - 7
     - commit ``abaca28`` (flow of ``bf24f94``, fitted wire RC)
     - GDS (ECO skipped), partial sign-off
     - -2.125 (placement, before timing repair), +0.358 (clock tree), +0.156 (global route), -0.577 (sign-off, 19 endpoints)
     - -93.051, 0, 0, sign-off: 19 endpoints, -4.673
     - +0.137 / +0.099 (clock tree); +0.199 / -0.062 (global route, slow / fast); -0.031 / -0.210 (sign-off, slow / fast)
     - 0 after 9 extra iterations
     - 0 router violations after 9 iterations, 0 antenna violations after 106 diodes
     - 1,509,367 (global route)
     - ``run07.rst``
   * - 8
     - commit ``abaca28`` (``make signoff`` from a clean clone, flow of ``822736a``, ECO of ``3cd5750``)
     - GDS (ECO result set aside), whole sign-off in both modes
     - -1.587 (placement, before timing repair), +0.214 (clock tree), +0.166 (global route), +0.207 (routed, flow extraction), -0.847 (sign-off, 28 endpoints)
     - -33.435, 0, 0, 0, sign-off: 28 endpoints, -7.561
     - +0.213 / +0.097 (clock tree); +0.012 / -0.206 (global route, slow / fast); -0.120 / -0.223 (sign-off, slow / fast)
     - 0
     - 4 router violations (Metal4 and Metal5 shorts on one net), 0 antenna violations after 127 diodes
     - 1,517,535 (global route)
     - ``run08.rst``
   * - 9
     - commit ``abaca28`` (``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``cf4bd57``, in one piece)
     - GDS (ECO rejected by its own check), whole sign-off in both modes
     - -1.616 (placement, before timing repair), +0.209 (clock tree), +0.195 (global route), +0.504 (routed, flow extraction), -0.585 (sign-off, 16 endpoints)
     - -19.443, 0, 0, 0, sign-off: 16 endpoints, -3.785
     - +0.213 / +0.076 (clock tree); -0.374 / -0.277 (global route, slow / fast); -0.543 / -0.228 (sign-off, slow / fast)
     - 0
     - 0 router violations, 0 antenna violations; sign-off drc, routing and lvs clean
     - 1,505,067 (global route)
     - ``run09.rst``
   * - 10
     - commit ``abaca28`` (run 9's stages to detailed routing, then the ECO, final stage and sign-off of ``87dbafd``)
     - GDS (ECO kept), whole sign-off in both modes
     - -0.623 (routed, before the ECO, scaled extraction), -0.019 (after the ECO), -0.019 (sign-off, 1 endpoint)
     - sign-off: 1 endpoint, -0.019
     - -0.095 (after the ECO, fast); -0.004 / -0.068 / -0.095 (sign-off, slow / typical / fast)
     - 0 (run 9's route)
     - 0 router violations; sign-off antenna 7 nets, drc, routing and lvs clean
     - 1,507,700 (sign-off cell area)
     - ``run10.rst``
   * - 11
     - commit ``abaca28`` (run 9's floorplan; placement and tree as a two-thread trial, then ``make signoff -o cts`` of ``1d055d2``)
     - ECO (rejected on hold); stopped before the final stage
     - +0.662 (placement), +0.406 (clock tree), +0.075 (global route), +0.419 (routed, scaled extraction), +0.440 (rejected ECO)
     - 0, 0, 0, 0
     - +0.207 / +0.077 (clock tree); +0.153 / -0.016 (global route); -0.039 (routed); -0.137 (rejected ECO)
     - 0 (Metal2 50.65%, Metal3 51.66%)
     - 0 router violations, antenna repair 3, 4, 5, 0
     - 1,508,401 (global route)
     - ``run11.rst``
   * - 12
     - commit ``abaca28`` (run 10's block, then the second ECO pass, final stage and sign-off of ``2d98aa0``)
     - GDS (second ECO pass kept), whole sign-off in both modes
     - -0.019 (before the pass), +0.034 (after the pass), sign-off: met
     - sign-off: 0
     - -0.011 (after the pass, fast); sign-off -0.011 (fast, 2 endpoints)
     - 0 (run 9's route)
     - 0 router violations; sign-off antenna 1 net, drc, routing and lvs clean
     - 1,508,800 (sign-off cell area)
     - ``run12.rst``
   * - 13
     - trials A to D: ``abaca28``; E, H, I: ``4ef68dd`` (flow of ``86b37d3`` to ``e5b4e24``); J: ``f13b412``; F: run 10's block
     - trials to the clock tree and global route; F: one ECO pass, final stage and a partial sign-off
     - A: +0.726 (placement), +0.313 (tree), +0.005 (global route); E: -2.742 (tree); H: +0.608 (placement), +0.625 (tree), -1.238 (global route); J: +0.786 (placement), -1.962 (tree), -0.182 (global route); F: +0.036 (ECO), sign-off slack passes
     - A, H: 0 after the tree; H: -2.298 at global route; E: -31.666 after the tree
     - A: +0.198 / +0.084 (tree), +0.241 / +0.054 (global route); H: +0.140 / +0.098 (tree), +0.234 / -0.038 (global route); F: +0.042 (ECO)
     - A, H: 0
     - F: 0 router violations, sign-off antenna and routing pass
     - A: 1,511,809 (global route); H: 1,496,573 (tree)
     - ``run13.rst``
   * - 14
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``7874255``)
     - sign-off, both modes: SIGNOFF FAIL, 24 checks pass
     - +0.837 (placement), -0.580 (tree), +0.201 (global route), -0.294 (routed, both clocks), +0.157 (sign-off)
     - 0 at sign-off
     - +0.029 fast after the ECO; shift-mode removal -0.133 at sign-off
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,518,756 (final)
     - ``run14.rst``
   * - 15
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``3ac91e9``)
     - sign-off, both modes: SIGNOFF FAIL, 25 checks pass; the ECO stopped at its start
     - +0.911 (placement), +0.323 (tree), +0.307 (global route), +0.347 (routed, both clocks), +0.377 (sign-off)
     - 0 at sign-off
     - -0.021 fast at sign-off, one scan input (no ECO)
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,506,856 (final)
     - ``run15.rst``
   * - 16
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``51094f9``)
     - sign-off, both modes: SIGNOFF FAIL, 27 checks pass, electrical fails; the ECO's first pass was rejected
     - +0.911 (placement), +0.323 (tree), +0.228 (global route), +0.107 (routed, both clocks), +0.107 (sign-off)
     - 0 at sign-off
     - +0.012 fast at sign-off (no ECO)
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,506,386 (final)
     - ``run16.rst``
   * - 17
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``3cb950f``)
     - sign-off, both modes: SIGNOFF FAIL, 27 checks pass, clocks fails (3 pins over 150 ps); the routed clk_link skew check fails (0.673 ns)
     - +0.416 (placement), +0.475 (tree), +0.235 (global route), +0.215 (routed, both clocks), +0.212 (sign-off)
     - 0 at sign-off
     - +0.045 fast at sign-off, after the ECO's first pass
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,504,462 (final)
     - ``run17.rst``
   * - 18
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``1b8ace4``)
     - sign-off, both modes: SIGNOFF FAIL, 24 checks pass, slack (hold), clocks, electrical and rtl fail, rebuilt open; the clock check fails after the tree (0.639 ns) and on the routed block (2.818 / 0.906 ns)
     - -0.649 (placement), +0.256 (tree), -0.608 (global route), -0.467 (routed, both clocks), +0.299 (sign-off)
     - 0 at sign-off
     - -0.053 fast at sign-off, after the ECO's two passes
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,520,375 (final)
     - ``run18.rst``
   * - 19
     - ``d0f69a2`` (``make signoff`` of a clean clone of ``0062970``)
     - sign-off, both modes: SIGNOFF FAIL, 24 checks pass, slack (hold) and clocks fail, rtl, electrical and rebuilt open; the clock check passes after the tree (2.554 / 0.521 ns) and fails on the routed block's skew (2.672 / 0.701 ns); the ECO's one pass was rejected
     - -0.649 (placement), +0.256 (tree), +0.154 (global route), +0.173 (routed, both clocks, routed port budgets), +0.173 (sign-off)
     - 0 at sign-off
     - -0.076 fast at sign-off, without ECO repair
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,511,488 (final)
     - ``run19.rst``
   * - 20
     - ``c3b1993`` (``make signoff`` of a clean clone of ``c3fbc7f``)
     - sign-off, both modes: SIGNOFF FAIL, 24 checks pass; electrical fails on one SRAM read address pin (0.634 ns against 0.595 ns), slack, clocks and rtl only on pending rows whose items now pass; the clock check fails after the tree (0.619 ns) and passes on the routed block (2.309 / 0.453 ns)
     - +0.400 (placement), +0.215 (tree), +0.171 (global route), +0.371 (routed, both clocks), +0.342 (sign-off)
     - 0 at sign-off
     - +0.043 fast at sign-off, after the ECO's two passes
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,507,443 (final)
     - ``run20.rst``
   * - 21
     - ``c3b1993`` (run 20's detailed route, ECO and sign-off again from ``b42138c``)
     - sign-off, both modes: SIGNOFF FAIL only on the pending rows of run 19 whose items now pass, rebuilt open; every item of the block passes; the routed clock check passes (2.295 / 0.432 ns)
     - +0.371 (routed, both clocks), +0.352 (sign-off)
     - 0 at sign-off
     - +0.035 fast at sign-off, after one ECO pass
     - 0
     - 0 router violations; sign-off routing, drc (main rules), lvs and antenna pass
     - 1,507,153 (final)
     - ``run21.rst``
   * - 22
     - ``48fd347`` (``make signoff`` of a clean clone of ``48fd347``)
     - detailed routing, stopped: the clock check failed after the tree (clk_link 3.048 / 1.041 ns), mended in ``458aa32`` and judged on this run's placement (2.508 / 0.576 ns)
     - +1.045 (placement), +0.432 (tree), +0.072 (global route)
     - 0
     - -0.109 fast at global route
     - 0
     - not routed
     - 1,551,332 (global route)
     - ``run22.rst``
   * - 23
     - ``48fd347`` (``make signoff`` of a clean clone of ``458aa32``)
     - placement, stopped: the outline's die (4,052,063 um2) was over the die-area goal
     -
     -
     -
     -
     - not routed
     -
     - ``run24.rst``
   * - 24
     - ``48fd347`` (``make signoff`` of a clean clone of ``b4d4062``)
     - global routing, stopped in overflow iterations: the core that the goal left at 52.6% legalized the tree stage's cells up to 289 um away
     - +0.137 (placement), -3.169 (tree)
     - -80.626 (tree)
     - +0.091 fast after the tree
     - overflow iterations
     - not routed
     - 1,539,190 (tree)
     - ``run24.rst``
   * - 25
     - ``48fd347`` (``make signoff`` of a clean clone of ``98dba4d``)
     - global routing, failed: GRT-0232 (routing congestion too high) in the incremental route after the stage's repair, all 83 violations in the north band above the east SRAM column; the clock check passes after the tree (2.561 / 0.585 ns)
     - +0.423 (placement), -0.638 (tree), -0.276 (global route, the stage's repair)
     - -0.648 (tree)
     - +0.086 fast after the tree
     - GRT-0232
     - not routed
     - 1,538,085 (tree)
     - ``run25.rst``
   * - 26
     - ``48fd347`` (``make signoff`` of a clean clone of ``aa2d051``)
     - stopped at global routing: the ``u_timing_crossing`` region's west edge one site east of the trial's gave another global placement, and the tree stage ended at -2.182 ns (skew 0.539 ns)
     - +0.238 (placement), -2.182 (tree)
     - -40.043 (tree)
     - +0.090 fast after the tree
     - not routed
     - not routed
     - 1,534,777 (tree)
     - ``run26.rst``
   * - 27
     - ``48fd347`` (``make signoff`` of ``bc6298b`` on run 25's trial databases through detailed routing)
     - sign-off, SIGNOFF FAIL on electrical (one net's slew, 2.684 ns against 2.507 ns) and rebuilt (views of release 1.0); the ECO's second pass stopped in detailed routing, the first pass's block signed; clock check on the routed block passes (2.676 / 0.572 ns) with the ECO's skew trim
     - +0.103 (tree), -0.831 (global route), +0.040 (sign-off)
     - 0.000 (sign-off)
     - +0.026 (sign-off, fast)
     - 0
     - no violation
     - 1,546,584
     - ``run27.rst``
   * - 28
     - ``48fd347`` (``make signoff`` of ``432a781`` in run 27's clone and build, from run 27's detailed route)
     - sign-off, SIGNOFF FAIL on rebuilt only (views of release 1.0 at the time), then SIGNOFF PASS with ``--release`` on ``abdc79f`` (release 1.1); both ECO passes kept, the slew net mended by a buffer beside its driver; clock check on the routed block passes (2.648 / 0.573 ns)
     - +0.103 (tree), -0.831 (global route), +0.195 (sign-off)
     - 0.000 (sign-off)
     - +0.043 (sign-off, fast)
     - 0
     - no violation
     - 1,546,801
     - ``run28.rst``
   * - 29
     - ``48fd347`` (clean clone: ``make cts`` of ``5c90f14``, then ``make signoff`` of ``9559250``, the SRAM pin diodes)
     - ECO pass 1's incremental detailed route ended its 30 iterations at 28 violations and the run ended with the session in the antenna round's route; the GDS antenna check on the detailed route reads no marker at an SRAM pin and 200.3 at two gates of one register
     - +0.103 (tree), -1.764 (global route), -2.314 (routed, before the ECO)
     - -2.402 (global route)
     - +0.302 / +0.031 (global route, slow / fast)
     - 0
     - no violation (detailed route)
     - 1,558,644 (global route)
     - ``run29.rst``
   * - 30
     - ``48fd347`` (run 29's clone and stages up to detailed routing, then ``make signoff`` of ``98af343``: the ECO's full detailed route)
     - ECO pass 1 and its bounded retry stopped in the incremental global route (GRT-0232), so the final block is run 29's detailed route without the ECO; SIGNOFF FAIL (slack, electrical, rebuilt); the GDS antenna check passes, two gates at 200.3 standing
     - -2.314 (sign-off)
     - -3.407 (sign-off)
     - -0.037 (sign-off, fast)
     - 0
     - no violation (sign-off's drc and routing pass)
     - 1,559,000 (sign-off)
     - ``run30.rst``
   * - 31
     - ``48fd347`` (run 29's clone and stages up to detailed routing, then ``make eco ECO_PASSES=1`` of ``9f909a5``)
     - ECO pass 1's full detailed route at 224 violations after 12 iterations (about 2 h 15 min) when stopped to land; no database
     - -2.314 (routed, before the ECO)
     - not read
     - -0.037 (routed, before the ECO, fast)
     - 0 (the ECO's incremental global route passed)
     - 224 (the ECO's detailed route, stopped)
     - not read
     - ``run31.rst``
   * - 32
     - ``48fd347`` (clean clone: ``make cts`` of ``5914d81``, then ``make signoff`` of ``996355d``, the ECO's full global route)
     - ECO pass 1 routed clean in 63 minutes and was rejected on hold (-0.097 ns); bounded retry stopped to land; a final GDS made by hand from the rejected pass, not checked
     - +0.103 (tree), -1.764 (global route), -0.298 (ECO's extraction)
     - -2.402 (global route)
     - -0.097 (ECO's extraction)
     - 0
     - no violation (detailed route and the ECO's route)
     - 1,558,644 (global route)
     - ``run32.rst``
