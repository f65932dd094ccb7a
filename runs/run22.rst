Run 22: make signoff from a clean clone of 48fd347, stopped in detailed routing
================================================================================

Run 22 is the first layout of the RTL of issue 27 (descrambling of the whole HDMI 2.0 stream with
``rx_descramble_sync``, the drains of ``rx_packet`` that wait for the FIFO's write side after a flush,
and the Maud remainder carried into a new CTS below it). ``make signoff SIGNOFF_ARGS=--record`` ran in a
fresh clone of ``48fd347`` with an empty build folder, on twelve threads pinned to cores 0 to 11, from
22:53 UTC on 2026-12-27. It was stopped at 23:27, early in detailed routing, because the clock tree had
missed the clock check by far and the cause had been found and mended (``458aa32``). Run 23 is the full
run with the mend.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
   * - synthesis
     -
     -
     - 61,300 logic cells (scan flops, no ABC buffers; run 20: 61,016), core 2,813.28 x 1,409.94 um
   * - placement (``run22/place_timing.txt``)
     - +1.045
     - -0.670 / -0.275, repaired after the tree
     - 72,955 cells, 53.6% of the core
   * - clock tree (``run22/cts_timing.txt``)
     - +0.432
     - +0.153 / +0.010
     - clk_link 3.048 / 1.041 ns slow (``run22/clock_cts_slow.txt``): both insertion (2.7 ns) and skew
       (0.6 ns) fail
   * - global route (``run22/grt_timing.txt``)
     - +0.072
     - +0.005 / -0.109
     - no overflow; the stage's repair ended at -0.108 ns on its own estimate

Cause of the clock miss
-----------------------

The latest sinks after the tree were ``u_sdp/audio_entry`` registers along the north edge, at 3.05 ns,
each behind a far-pin leaf buffer whose input wire came about 1,200 um from a branch south of the SRAM
block. ``flow/clock_gate_split.tcl`` gives a clock gate whose registers span more than 500 um a copy for
each region, halving the registers at the median, but it stopped halving a region below 32 registers. On
this placement ``u_sdp``'s audio gate has 256 registers over 3,404 um, and its 16 westernmost ones lie
from the north edge to the south edge (x 784 to 2,209 um, y 19 to 1,414 um, 2,820 um). They stayed one
region, which kept the original gate, and the gate was moved to their centre at (1,481, 720), inside the
SRAM block's column gap. In run 20's placement the same registers lay in the east, over 1,981 um.

``458aa32`` halves a region while it spans more than 500 um, down to single registers. The tree stage
alone was run again on this run's placement with that script, on twelve threads:

.. list-table::
   :header-rows: 1

   * - Tree stage on run 22's placement
     - Split
     - clk_link slow (insertion / skew, ns)
     - clk_link fast (ns)
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
   * - run 22
     - 8 gates, 30 copies (audio gate 11 regions)
     - 3.048 / 1.041
     - not read
     - +0.432
     - +0.153 / +0.010
   * - with ``458aa32``
     - 8 gates, 43 copies (audio gate 24 regions)
     - 2.508 / 0.576 (``run22/trial_split_clock_cts_slow.txt``)
     - 1.146 / 0.293
     - +0.385
     - +0.241 / +0.097

clk_rx, whose gates are not split, is the same in both (2.522 / 0.698 ns). The picture
``run22/layout_cts.png`` shows the tree stage's block with ``u_sdp`` highlighted: most of it in the east,
a few registers on the north edge.

What failed or went unchecked
-----------------------------

The run was stopped before detailed routing finished, so it has no routed block, no ECO and no sign-off.
The CI gate's floorplan check on this run's global placement finds 9 cells in the SRAMs' pin halos and
none in a channel, and the detailed placement has none in a halo; the pending rows were set from that.
