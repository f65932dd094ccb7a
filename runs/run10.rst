Run 10: the ECO stage on run 9's routed block
=============================================

Run 10 restarts from run 9's routed block. Every stage up to detailed routing is run 9's (RTL of
``abaca28``, flow of ``cf4bd57``), copied into a fresh build folder. The ECO stage, the final stage and
``make signoff SIGNOFF_ARGS=--record`` then ran with the flow of commit ``87dbafd``. The ECO ran as a
trial in a clone whose two ECO scripts already had that commit's content, and the clone was checked out
at ``87dbafd`` before the final stage. Nothing else in the clone changed. The flow ran on twelve
threads (cores 0 to 11 for the ECO, then 0 to 5 while run 11 shared the machine).

Why the ECO failed in run 9
---------------------------

Two causes were found by reading run 9's ECO database and sign-off reports.

* The ECO read the nominal SPEF at both corners. Sign-off times the slow corner with 1.12 times the
  nominal wire capacitance and the fast corner with 0.88 times (its SPEFs carry ``*C_UNIT 1.12 PF`` and
  ``0.88 PF``). Run 9's worst path runs through ``buf_1`` and ``buf_2`` stages that drive 110 to 190 fF,
  so almost all its delay is wire load: the ECO read -0.018 ns where sign-off read -0.585 ns. With the
  scaled SPEFs the ECO now reads -0.623 ns for setup and -0.543 ns for hold on the same block, against
  sign-off's -0.585 and -0.543 ns.
* The ``u_pixel_align`` region of global placement was still in the database. Detailed placement keeps
  every cell outside a region's group out of the region, and repair buffers join no group. In run 9 not
  one non-member cell lay inside the region, so every buffer on a ``u_pixel_align`` net was legalized
  to the region's edge. That is the 402 um move of ``fanout31102``, and it is also where run 9's worst
  path gets its long wires (run 11 follows this up at placement).

ECO stage
---------

The stage now reads the SPEF once for each corner with that corner's scale, and scales the wire RC that
repair uses in the same way. It gives clock loads whose slew at the slow corner is over 140 ps a
buffer of their own at their centre, keeps the 31 nets that pass the fanout limit only by their antenna
diodes out of ``repair_design``, repairs setup by sizing alone, and lifts the region before
legalizing. From ``run10/eco_log.txt``::

    eco: 5_4_eco_before: 0 nets partly extracted, worst slack setup -0.623 hold -0.543 ns
    eco: 33 clock buffers for loads over 140 ps
    [INFO RSZ-0038] Inserted 16 buffers in 56 nets.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 51 hold buffers.
    eco: largest legalization move of a new or changed cell 68.0 um (eco_clkbuf_331102)
    eco: 617 nets to reroute
    eco: 5_4_eco_after: 0 nets partly extracted, worst slack setup -0.019 hold -0.095 ns
    eco: result kept: setup -0.623 -> -0.019 ns, hold -0.543 -> -0.095 ns, route violations 0 -> 0

The worst setup figure here is a recovery path of the flow's constraints, in which ``test_mode`` is free.
As in run 9, the port nets and then 85 trunk-rule clock nets had to be rerouted before extraction
reached every pin. The stage took 53 minutes.

Sign-off
--------

``run10/signoff_summary.txt``, in both modes::

    SIGNOFF FAIL h2dp (not signed off): 23 passed; failed: antenna; open: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 10
   * - setup, slow
     - -0.585 ns, 16 endpoints
     - -0.019 ns, 1 endpoint (``u_pixel_align/word[65]``)
   * - hold, slow / typical / fast
     - -0.543 / -0.354 / -0.228 ns
     - -0.004 / -0.068 / -0.095 ns, 1 / 4 / 7 endpoints
   * - slew pins, slow
     - 16 (worst 3.473 ns)
     - 0
   * - capacitance pins, slow
     - 27 (worst 524 fF)
     - 14 (worst 349 fF)
   * - clock slew, typical
     - 720.7 ps, 69 pins
     - 296.7 ps, 7 pins
   * - port skew, shift mode, slow, clk_rx
     - 1.174 ns (limit 1.2)
     - 1.333 ns, 8 registers over
   * - antenna
     - pass
     - 7 nets over the ratio (worst 584 on Metal3 at a new hold buffer)
   * - rtl
     - 336 registers and 10 SRAM write enables differ
     - the same 336 and 10
   * - power
     - 71.6 mW
     - 71.7 mW

Routing, lvs, drc (main rules), ir, gatesim (18 of 18), mutants (27 of 30 and 19 of 20) and the rest
pass as in run 9. The worst setup path (``run10/signoff_paths.txt``) still runs through the buffers
that legalization kept outside the region, now a little faster. The hold misses are scan inputs whose
capture clock now passes one of the new clock buffers: the ECO's hold repair ran before those buffers
had extracted wires. The same buffers moved eight write address registers of video bank 3 to 3.566 ns,
1.333 ns after the mean clock arrival, which is over the shift mode's port skew limit. The antenna
violations sit on rerouted nets: the ECO did not repair antennas after its route.

The rtl check gave exactly the same 336 registers on a different final netlist, and a rerun of it on
run 9's netlist alone gave them again. The synthesized netlist of runs 9 and 10 is run 8's apart from
its source attributes (SHA-256 ``938c5b0b...`` without them), sign-off's equiv check proves each final
netlist equal to it, and run 8's rtl check proved its final netlist equal to the RTL. The check is
therefore listed as a ``tool:`` row, with ``make check-synth-proved`` standing in.

What it decided
---------------

Reading the extraction at each corner's scale made the ECO's figures match sign-off's, and lifting the
region made its legalization local. What was left for a second pass: the hold misses behind the new
clock buffers, 14 drivers over their capacitance limit that ``repair_design`` judged fixed on its own
wire estimate, and the antennas of the rerouted nets. Run 12 adds the second pass, a load split and
antenna repair. The port skew of video bank 3 needs its write tree shortened, not buffered.
