Run 12: a second ECO pass on run 10's block
===========================================

Run 12 is the second pass of the ECO stage, on run 10's block after its first pass. The build folder is
a copy of run 10's up to the ECO, with run 10's pass marked as the first pass of the new two-pass stage
(its database and log are run 10's, made by the same ECO script apart from the later additions below).
The second pass, the final stage and ``make signoff SIGNOFF_ARGS=--record`` ran in a clone of commit
``2d98aa0`` on twelve threads, on cores shared with run 11 until that run was stopped.

Two earlier starts of this pass were stopped: one on the flow of ``993a6ee``, once run 10's sign-off
had shown the antenna and capacitance misses that it could not repair, and one on ``6a60eec``, which
stopped on a variable that the new load split reused (fixed in ``2d98aa0``).

Changes against run 10
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the ECO stage runs up to two passes, each from the last kept result
     - the wires of the cells that a pass adds are extracted only after its own route: run 10's
       hold repair ran before its new clock buffers had wires, and left -0.095 ns
   * - drivers over their capacitance limit at the slow corner get the far half of their loads behind a
       buffer halfway to them
     - ``repair_design`` judges a fix by its own wire estimate, and left 14 pins over 300 fF in run 10
   * - antennas are repaired after the ECO's route, and a result with more antenna violations than its
       start is rejected
     - run 10's ECO left 7 nets over the ratio on the nets it rerouted

ECO pass
--------

From ``run12/eco_log.txt``: the pass split 14 drivers, gave 5 clock nets a further buffer, added 3
repair and 26 hold buffers, and needed two antenna rounds (14, then 1, then no violation). The reroute
of the port and trunk-rule clock nets then followed as in every pass so far::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup -0.019 hold -0.095 ns
    eco: 14 drivers over their capacitance limit split
    eco: largest legalization move of a new or changed cell 129.6 um (u_decode0/eco_loadbuf_1331220)
    eco: 0 antenna violations after repair
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup 0.034 hold -0.011 ns
    eco: result kept: setup -0.019 -> 0.034 ns, hold -0.095 -> -0.011 ns, route violations 0 -> 0, antenna violations 7 -> 1

The one antenna violation left came back with the reroute of the trunk-rule clock nets, after the
antenna repair: ``clknet_6_32__leaf_clk_link_regs`` at ratio 464 on Metal3. From commit ``b33e994`` the
stage repairs antennas again after each such reroute. That change has not run yet.

Sign-off
--------

``run12/signoff_summary.txt``, in both modes::

    SIGNOFF FAIL h2dp (not signed off): 23 passed; failed: antenna; open: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 10
     - Run 12
   * - setup, slow
     - -0.585 ns, 16 endpoints
     - -0.019 ns, 1 endpoint
     - passes
   * - hold, worst corner
     - -0.543 ns (slow)
     - -0.095 ns (fast), 7 endpoints
     - -0.011 ns (fast), 2 endpoints
   * - slew pins, slow
     - 16
     - 0
     - 0
   * - capacitance pins, slow
     - 27 (524 fF)
     - 14 (349 fF)
     - 5 (318 fF)
   * - clock slew, typical
     - 720.7 ps, 69 pins
     - 296.7 ps, 7 pins
     - 272.6 ps, 6 pins
   * - port skew, shift mode, slow, clk_rx
     - 1.174 ns
     - 1.333 ns
     - 1.278 ns (limit 1.2)
   * - antenna
     - pass
     - 7 nets
     - 1 net
   * - rtl
     - 336 registers differ
     - 336
     - the same 336 (``tool:`` row)

Routing, lvs, drc (main rules), power (71.7 mW), ir, gatesim (18 of 18), mutants (27 of 30 and 19 of 20)
and the rest pass. The project's checks in the make target: scan shift and X check pass, the clock
check passes on the routed block (clk_link 2.626 / 0.527 ns slow, 1.336 / 0.284 ns fast), size passes,
and the floorplan check fails as listed (422 cells in the channels). The target also reported the
``eco_stage`` row as stale, since the stage passed; the row was removed with run 10's record.
``check-synth-proved`` came after this run's commit and was run by hand on its synthesized netlist: it
passes.

The capacitance pins left are a repair buffer of the first pass (``load_slew31147``, 318 fF) and drivers
whose split left both halves near the limit (``u_descramble2/out_data[9]`` at 304 fF). The two hold
endpoints are scan inputs of ``u_packet/aud_wr_data``, behind the same clock buffer as in run 10. The
clock pins over 150 ps and the port skew of video bank 3 come from the gated write trees that cross an
SRAM row: a buffer that fixes the slew adds latency, and the shift mode's port skew of 1.2 ns has no
room for it.

What it decided
---------------

A second pass, on the first pass's extracted wires, closes setup and leaves hold within 11 ps, so the
two-pass stage stays. The remaining misses need the changes already found: the region removed after
global placement (run 11), the write clock gates and address registers in the channels (the trial of
run 9), antenna repair after the ECO's clock reroutes (``b33e994``), and clock buffers that are in place
before hold repair reads the clock latency.
