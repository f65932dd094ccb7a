Run 30: the ECO with a full detailed route, on run 29's detailed route
======================================================================

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` in run 29's clone, brought to ``98af343`` by a fast-forward
pull, on twelve threads pinned to cores 0 to 11, from 14:58 UTC on 2026-12-29. Between ``9559250`` and
``98af343`` only the ECO's scripts (``flow/eco.tcl``, the new ``flow/eco_diodes.tcl``), the GDS antenna check
and its test, the Makefile's ECO inputs and test, and records changed; ORFS found every stage up to detailed
routing up to date, so those stages are run 29's, and the ECO stage, whose key had changed, started again
from run 29's ``5_route_drt.odb``.

``98af343`` changes three things against run 29's ECO:

- after the incremental global route every signal wire is destroyed, so that the pass routes the whole block
  again in detail on its guides (run 29's incremental detailed route of 1,612 nets ran 30 iterations, about
  five hours, where the route stage routed the whole block in 36 minutes);
- an SRAM pin counts as served by a diode of its net within 50 um, not 30 um: a trial on run 29's detailed
  route (``macro_pin_diodes`` alone, in a scratch session on cores 12 to 14) added 49 diodes there without
  any repair, one for each SRAM input whose first diode legalization had put 30 to 45 um from the pin's place;
- a new diode is replaced by a diode of the first insertion within 30 um whose net no longer joins an SRAM
  pin, which is joined to the new diode's net where it stands.

A start at ``edfe836``, with the first and third changes only, was stopped by hand at 14:58 in its detailed
route, once the trial had shown what most of its 51 new diodes were.

ECO
---

``run30/eco_log.txt`` holds the ``eco:`` lines of the pass and of its bounded retry.

- Pass 1, from 14:58: on its extraction the block read setup -2.314 ns and hold -0.037 ns with the port
  budgets, as in run 29. 3 slew buffers (two at the video SRAMs' ``B_ADDR[4]``), 91 clock trim buffers at 68
  points, 3 loads split, 49 hold buffers; then 2 SRAM pin diodes, both replaced by left-behind diodes 10.9 and
  20.6 um away, on the new nets of the two ``B_ADDR[4]`` slew buffers. 163 new or changed cells; 18 of them and
  111 placed cells moved more than 25 um (the largest a clock trim buffer, 145.6 um); 1,482 nets with changed
  pins. Its script destroyed the wires of all 79,146 signal nets before ``global_route -end_incremental``,
  which then ran on one core for more than half an hour, legalized all 82,831 cells again and stopped with
  ``[ERROR GRT-0232] Routing congestion too high``. The pass was rejected.
- The bounded retry dropped 20 hold buffers in its first round and none in its second (143 new or changed
  cells, 10 of them and 48 placed cells moved more than 25 um, 1,150 nets with changed pins), and stopped on
  the same error at the same step.
- The stage's status is 1, and the final stage took run 29's detailed route unchanged (``5_route.odb``
  is ``5_route_drt.odb``), so run 30's final block has no ECO: the hold, slew and load repairs and the
  clock trim are missing from it.

Why the global route stopped was read only this far: in a scratch session on run 29's detailed route,
``global_route -start_incremental``, destroying 2,000 wires and ``-end_incremental`` routed no net and moved no
cell, so the wires alone do not mark nets for the router; what, with the ECO's cell changes, made it legalize
every cell was not found. Run 29's ECO, which destroyed only the changed nets' wires before that call, passed
it. From ``9f909a5`` the ECO destroys the other wires after it, and in run 31 that global route passed within a
few minutes.

Final block and sign-off
------------------------

Final stage at 16:15; ``make signoff``'s checks and ``signoff run`` to about 17:05.

``signoff run signoff/h2dp.toml --record`` read **SIGNOFF FAIL**: 26 checks passed, slack, electrical and
rebuilt failed, and lock, frozen, levels, faults and record were not applicable (``run30/signoff_summary.txt``;
``runs/signoff.csv`` was not renewed from this run).

- slack: setup -2.314 ns at ``u_packet/aud_wr_data[15]`` (clk_rx; 2 endpoints miss, 3.407 ns in all) and
  hold -0.037 ns at the fast corner at ``u_packet/g_audio_slot[2].slot_data[231]`` (6 endpoints, 0.1225 ns in
  all), both modes (``run30/worst_paths.txt``).
- electrical: slew at the video SRAMs' ``B_ADDR[4]`` (1.08 ns against 0.5952 ns at the slow corner) and
  capacitance on ``u_video_fifo/g_bank[2].g_capture[2].captured[3]`` (400.2 fF against 300), the pins that the
  ECO repairs.
- rebuilt: the committed views are release 1.1's, and this block differs.
- antenna, drc, lvs, routing, ir, placement and the rest pass on this block with the SRAM pin diodes.

The project's checks in the same ``make signoff``: the GDS antenna check (``make antenna-gds``, 23 minutes on
four threads; ``run30/antenna_gds_final.txt``) passes: no marker at an SRAM pin or at a gate that an SRAM
drives, and on ``Ant.b_Metal3`` to ``Ant.b_TopMetal2`` the two gate shapes of ``u_timing_crossing/held[28]``
at a ratio of 200.3 stand, within the 220 that may stand under the check's deck. The clock check of the
final block fails at the slow corner on clk_link's insertion (2.758 ns against 2.7 ns) and skew (0.870 ns
against 0.6 ns), since the ECO's trim is missing. The floorplan check fails on ``channels`` (11 cells in the
channels beyond the 10 allowed, a listed miss) and on ``capture_flops``, which is not listed: it counted the
diodes beside the 256 capture flops on the SRAM outputs as loads that are not capture flops. From the commit
after this record the check sets antenna diodes aside; run again on run 30's final block it reads
``capture_flops`` PASS, and its test adds an inverter on a ``B_DOUT`` pin, which it reports. Scan shift (8
chains, no mismatch) and X simulation pass.

The layout
----------

.. image:: run30/layout.png

The final block (run 29's detailed route with fill); ``u_video_fifo``, ``u_steer``, ``u_packer``,
``u_pixel_align`` and ``u_timing_crossing`` are highlighted.

What failed or went unchecked
-----------------------------

- The ECO stage failed in both tries, so the block is not repaired and not signed off: setup -2.314 ns,
  hold -0.037 ns, two slew pins and four capacitance pins over their limits, clk_link's skew over its limit.
- The project's floorplan check failed on ``capture_flops`` on this block (the diodes counted as loads);
  the check is mended after it, so this run's ``make signoff`` did not pass its own checks either.
- The GDS antenna check passes on a block without the ECO. The ECO adds cells and reroutes the whole block,
  so a block that has had it needs the check again.
- The cause of GRT-0232 after destroying every wire was not found; the change of ``9f909a5`` rests on run 29's
  pass having passed that step with only the changed nets' wires destroyed.
