Run 29: a clean run of 9559250, with diodes at the SRAM pins
===========================================================

Run 29 is ``make cts`` in a fresh clone of ``5c90f14`` with an empty build folder, then, in the same clone
after a fast-forward pull to ``9559250``, ``make signoff SIGNOFF_ARGS=--record``, on twelve threads pinned to
cores 0 to 11, from 00:43 UTC on 2026-12-29. Between the two commits only the global-route hooks, the ECO,
``flow/config.mk`` (the new ``POST_GLOBAL_ROUTE_TCL``), the Makefile, the new check and its test changed, and
ORFS's dry run found every stage up to the tree up to date, so the stages up to the tree are the first
commit's and the rest the second's. It is the first run since run 26 whose every stage ran in a clean clone
of one line of commits.

``9559250`` puts an ``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM output drives
(``flow/macro_diodes.tcl``; the plan, Flow, Antennas at the SRAMs), and ``make signoff`` runs the GDS antenna
check with the SRAMs' own metal (``make antenna-gds``).

Stages
------

- Synthesis to the tree, 00:43 to 01:12 UTC: the tree stage reads setup +0.103 ns and hold +0.259 / +0.064 ns
  (slow / fast), 79,070 cells, 58.3% of the core, as run 25's trial and run 27 did. Its clock check fails on
  skew only, 0.676 ns at the slow corner, listed as before (``run29/clock_cts.txt``).
- Global route, to 01:38: the pre-hook added 2,704 diodes (2,720 targets: 2,464 SRAM inputs and 256 gates on
  SRAM outputs, each of which has one load; 16 pins share a diode with a pin of the same net within 30 um);
  legalization on run 29's placement moved no other cell more than 20 um in a trial on ``3_place.odb``. No
  overflow (Metal2 50.42%, Metal3 48.71%; ``run29/grt_congestion.txt``). The stage's antenna repair found 319
  violations and ended at 0 (337 jumpers, 392 diodes; ``run29/grt_antennas.txt``), and the post-hook added
  55 diodes for pins of nets that the stage's repair made. On the global-route estimate setup is -1.764 ns at
  ``u_packet/aud_wr_data[15]`` and -0.638 ns at ``[14]`` (clk_rx), the path through the south-east corner that
  needed run 28's second ECO pass; hold +0.302 / +0.031 ns (``run29/grt_worst.txt``). 82,611 cells, 58.9%.
- Detailed route, to 02:22 (51 minutes): no violation after the router's antenna rounds
  (``run29/route_log.txt``).

ECO
---

Pass 1 started from the detailed route at 02:22 (``run29/eco_pass1_log.txt``). On its extraction the block
read setup -2.314 ns and hold -0.037 ns with the port budgets. It added 3 slew buffers (two beside the SRAM
read address pins ``B_ADDR[4]`` of video banks 1 and 3, on one net, up to 1,080 ps), split 3 loads, added 49
hold buffers and then 51 diodes for SRAM pins that had no diode of their net within 30 um. Legalization moved
64 new cells more than 25 um, 47 of them diodes that found no free site within 32 to 37 um of their SRAM pin,
and pushed 112 placed cells; 1,612 nets were rerouted (210 clock nets), against 1,257 in run 28's first pass.

Its detailed route began with 17,286 violations after the first iteration and 6,897 after the second, and came
down slowly, about 12 minutes an iteration on little more than one of the twelve cores: 1,151 after the 8th,
429 after the 12th, 58 after the 19th. It ended its 30 iterations at 28 violations (Metal2: 19 shorts, 3
spacing; Metal4: 1 short, 2 spacing; Metal5: 3 shorts), all between x 2,068 and 2,094 um and y 65 and 87 um,
among ``u_island`` and ``u_packet`` cells in the south-east corner, where legalization had pushed
``u_packet`` cells up to 195 um. The ECO's antenna round then found 17 violations, inserted 28 diodes and
routed again; that route stood at 68 violations in its 16th iteration when the session ended, which ended
the run.

The route stage's own detailed route of the same block, by contrast, took 36 minutes on the twelve cores
before its antenna round (25,309 violations after the first iteration, none after the 10th).

The layout
----------

.. image:: run29/layout.png

The detailed route (``5_route_drt.odb``) before the ECO; ``u_video_fifo``, ``u_steer``, ``u_packer``,
``u_pixel_align`` and ``u_timing_crossing`` are highlighted.

The GDS antenna check on the detailed route
-------------------------------------------

The detailed route's database was streamed to GDS in a scratch folder by ORFS's ``do-gds`` (KLayout,
``6_final.def`` written from ``5_route_drt.odb``, no fill), and ``scripts/antenna_gds.py`` ran on it on three
threads in 25 minutes (``run29/antenna_gds_route.txt``). No marker stands at an SRAM pin or at a gate that an
SRAM drives. Two gate shapes of one register, ``u_timing_crossing/held[28]`` (its D or SCD input; the check
reports the gates, not the net), read 200.3 on Metal3 and every layer above it against the limit of 200, so
Ant.b_Metal3 to Ant.b_TopMetal2 fail. That net is not joined to an SRAM. OpenROAD's ``check_antennas`` on the
same database, which reads the technology LEF's model, gives the D pin's net (``rx_timing_params[28]``, from
``u_timing`` to the register) a cumulative ratio of 199.39 on Metal3 against 200 and passes it, so the two
measures differ by about half a percent there, and the router's repair, which stops at the limit, leaves such
nets. This is the block before the ECO, not a final GDS.

What failed or went unchecked
-----------------------------

- The ECO's first pass had not finished when the session ended, which ended the run: run 29 has no final
  database, no final GDS, no project checks on a final block and no sign-off. The figures above are the
  stages' own.
- The GDS antenna check has run only on the detailed route before the ECO, which is not a final layout; the
  two markers at 200.3 stand on it.
- Read after the run, on its detailed route: 49 SRAM inputs have the diode of the first insertion 30 to 45 um
  from the place that the insertion chose for it (legalization found free sites only there), so the ECO's
  reach of 30 um added a second diode for each; these were most of the ECO's 51 diodes. Why the incremental
  route converged so much more slowly than the stage's full route was not traced further than the place of
  its last violations.
