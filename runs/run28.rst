Run 28: the ECO and sign-off of 432a781 on run 27's detailed route
==================================================================

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` in run 27's clone, brought to ``432a781`` by a fast-forward
pull, with run 27's build folder, on twelve threads pinned to cores 0 to 11, from 09:27 UTC on 2026-12-28.
Between ``bc6298b`` and ``432a781`` only the ECO's scripts (``flow/eco.tcl``, ``flow/eco_procs.tcl``), records
and documents changed, and ``signoff/power_sources.toml``, which sign-off reads. ORFS's dry run found every
stage up to detailed routing up to date, so the run began with the ECO stage, whose key (the detailed
route's database and the ECO scripts) had changed: it started again from run 27's ``5_route_drt.odb``. The
stages up to detailed routing are therefore run 27's (``run27.rst``: tree +0.103 ns, global route without
overflow at -0.831 ns on its estimate, detailed route clean), which were run 25's trial's.

ECO
---

``run28/eco_log.txt`` holds the ``eco:`` and ``clock trim:`` lines of both passes.

- Pass 1, kept: setup -1.603 to -0.171 ns and hold -0.058 to +0.042 ns on the ECO's extraction. 31 clock trim
  buffers; the slow net of run 27, ``u_packet/_0895_``, got its buffer beside its driver ``u_packet/_3361_``
  (at x 2,288.6 um, y 31.7 um), the other slow net (``u_sdp_fifo/u_sram/net20925``) one beside its load;
  4 loads split; 82 hold buffers; no route or antenna violation after two antenna rounds. Left: no slew or
  capacitance pin, setup -0.171 ns at ``u_packet/aud_wr_data[15]``, so a second pass ran.
- Pass 2, kept: setup -0.171 to +0.126 ns, hold +0.042 to +0.043 ns. 7 clock trim buffers (clk_link read
  2.078 to 2.650 ns before them), 2 cells resized for setup, 9 hold buffers; the detailed route ended without
  violation, one antenna round. Nothing left for a further pass.

Final stage (``build/h2dp/final/timing.txt``): 80,164 cells, 1,546,801 um2 of standard cells, 58.6% of the
core; slow setup +0.713 ns, hold +0.234 / +0.034 ns (slow / fast) on the flow's report.

Project checks
--------------

- Clock check on the routed block: PASS at both corners. clk_link 2.075 to 2.648 ns (skew 0.573 ns) slow and
  0.984 to 1.323 ns (0.339 ns) fast (``run28/clock_final_*.txt``). The insertion delay is 0.052 ns inside its
  limit of 2.7 ns.
- Clock check after the tree: fails on skew (0.676 ns, run 27's tree), listed.
- Floorplan check on the final block: 37 cells in the channels that the plan does not put there, listed as
  ``floorplan:channels``; every other item passes, the halos included.
- Scan shift on the final netlist: PASS, 8 chains, 13,034 scan flops. X check: PASS, 5 control outputs known
  after the reset. ECO stage status: 0.

Sign-off
--------

``make signoff``'s run of ``signoff run signoff/h2dp.toml --record`` read **SIGNOFF FAIL**: 28 checks passed,
rebuilt failed, and lock, frozen, levels, faults and record were not applicable (``run28/signoff_summary.txt``,
figures in ``run28/signoff.csv``).

- rebuilt fails because the views under ``views/`` were release 1.0's when it ran; the commit after this
  record replaces them with this run's (built by the same ``make signoff`` in ``build/h2dp/views``, pin check
  PASS: 495 signal pins, 495 RTL port bits).
- electrical passes 19 of 19: the slew net of run 27 is mended.
- slack passes 42 of 42: setup +0.195 ns (clk_rx, ``u_packet/audio_phase`` to ``u_packet/aud_wr_data[15]``)
  and +0.423 ns on clk_link at the slow corner; hold +0.043 ns on clk_rx and +0.052 ns on clk_link at the fast
  corner (``run28/worst_paths.txt``).
- routing, antenna, drc (main rules; density and the extra rules not run), lvs, crossings, clocks, equiv, rtl,
  gatesim (24 of 24), bench (16 of 16), mutants (survivors 11, 16, 24 and 29, and 95 in control), coverage,
  power (84.8 mW) and ir (0.158% on VSS, 0.152% on VDD, ``run28/ir.txt``) pass.

Release
-------

With run 28's views and ``runs/signoff.csv`` committed (``abdc79f``), ``signoff run signoff/h2dp.toml
--release`` ran in a fresh clone of ``abdc79f`` whose lock was compared, with its build folder linked to this
run's, on cores 0 to 11 from 14:44 to 15:11 UTC (``run28/release_summary.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2dp: 31 passed; not applicable: frozen, levels, faults

``abdc79f`` is tagged ``v1.1``. The integration tables (``make integration-tables``) were generated again from
this run's views, clock check and sign-off drop analysis.

The layout
----------

.. image:: run28/layout.png

``u_video_fifo``, ``u_steer``, ``u_packer``, ``u_pixel_align`` and ``u_timing_crossing`` are highlighted.

What failed or went unchecked
-----------------------------

- The stages up to detailed routing were not run in this clone: they are run 25's trial's, as ``run27.rst``
  says, with the equality of their inputs checked there. No clean clone of ``432a781`` has run them.
- The tree stage's skew check fails (0.676 ns against 0.6 ns), listed; the routed tree passes only with the
  ECO's trim.
