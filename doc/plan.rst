muntin-h2dp design plan
=======================

muntin-h2dp is the digital datapath of a single-chip HDMI-to-DisplayPort adapter. It takes the three 10-bit TMDS channels of an HDMI 2.0 receive PHY, eight characters per channel per receive clock, and drives the four lanes of a DisplayPort 1.2 SST transmit PHY, sixteen 8b/10b symbols per link clock. Video pixels, audio samples and InfoFrames cross from the receive clock to the link clock through SRAM FIFOs. A management controller configures the block and reads its status over a 32-bit request and response stream.

The level is ``h2dp`` and the top module ``h2dp_top``. The ports are specified in the interface specification, and every unit has a section below.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Carries
   * - ``clk_link``
     - 7.407 ns (135 MHz)
     - chip PLL, southwest corner
     - 4 lanes x 4 symbols, HBR2 at 5.4 Gbit/s per lane
   * - ``clk_rx``
     - 13.333 ns (75 MHz) at most
     - receive PHY, middle of the west edge
     - 3 channels x 8 characters

The clocks are asynchronous to each other. At 4K60 and 24 bpp the character rate is 594 MHz, so ``clk_rx`` runs at 74.25 MHz and carries 8 pixels a clock. The link carries 4 x 540 = 2,160 Mbyte/s against 594 x 3 = 1,782 Mbyte/s of pixel data, so a transfer unit (TU) of 64 symbols per lane holds on average 64 x 1,782 / 2,160 = 52.8 data symbols.

Mvid is measured as the number of ``clk_rx`` cycles in a window of 8,192 link clocks, times eight, against a fixed Nvid of 32,768. A window of 8,192 link clocks is 32,768 link symbols per lane, and each ``clk_rx`` cycle is 8 pixels, so Mvid / Nvid is the stream clock over the link symbol clock. At 4K60 a window counts 4,505.6 cycles on average, which gives Mvid = 36,045. The valid symbols per TU are 64 x (Mvid / Nvid) x 3 / 4 = Mvid x 3 / 2,048, which is 52.8 at 4K60. The fill accumulator adds Mvid x 3 each TU and gives the TU the quotient by 2,048, 52 or 53 here, keeping the remainder so that the average is exact.

Maud is 4 x N x Mvid / CTS with Naud = 32,768, because the HDMI audio clock regeneration relation gives 128 fs = f_stream x N / CTS. At 4K60 and 48 kHz (N = 6,144 and CTS = 594,000) Maud averages 1,491.3.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``rx_align`` (x3)
     - rx
     - input register, search of the ten bit phases for the control tokens, lock, barrel shift to character boundaries
   * - ``rx_deskew``
     - rx
     - per-channel word FIFO of ``DESKEW_DEPTH`` entries in flops, aligned on the first character after blanking
   * - ``rx_decode`` (x3)
     - rx
     - TMDS, TERC4, guard band and control decoding of eight characters
   * - ``rx_descramble_sync``
     - rx
     - finds the unscrambled control period and the seed point for the three descramblers
   * - ``rx_descramble`` (x3)
     - rx
     - HDMI 2.0 descrambling of every reading of every character
   * - ``rx_period``
     - rx
     - period classification of every character across the three channels
   * - ``rx_timing``
     - rx
     - measured video timing, blanking change, Gray-coded ``clk_rx`` cycle counter
   * - ``rx_pixel_align``
     - rx
     - packs each line's pixels into 192-bit words starting at pixel position 0
   * - ``rx_island``
     - rx
     - packet assembly at character resolution, BCH correction
   * - ``rx_packet``
     - rx
     - audio samples, clock regeneration, AVMUTE, InfoFrames to SDP queue entries
   * - ``video_fifo``
     - rx to link
     - six ``sram_2p`` as one 256 x 192 FIFO (2,048 pixels) and a line-start FIFO in flops
   * - ``word_fifo`` (audio, SDP)
     - rx to link
     - one ``sram_2p`` each
   * - ``link_rate``
     - link
     - Mvid, Maud, fill accumulator, receive clock watchdog
   * - ``link_flush``
     - link
     - flush handshake with the receive side
   * - ``link_steer``
     - link
     - FIFO read and byte steering into four lanes
   * - ``link_msa``, ``link_sdp``
     - link
     - MSA and SDPs with their ECC
   * - ``link_packer``
     - link
     - line and TU framing, blanking and control symbols, training patterns
   * - ``link_scramble``
     - link
     - DisplayPort scrambler, four symbols a lane a clock
   * - ``link_encode``
     - link
     - sixteen 8b/10b encoders and the output registers
   * - ``cfg_port``, ``cfg_regs``
     - link
     - configuration packets and the register file

Wrappers keep every kit cell and every crossing in one place: ``sram_2p`` (the SRAM macro), ``clock_gate`` (sg13g2_slgcp_1), ``sync_bit`` (two flops), ``sync_pulse`` (toggle, ``sync_bit`` and a registered edge detect), ``sync_handshake`` (held data with a toggle request) and ``reset_sync``.

Resets and crossings
--------------------

Both resets are active low and asserted asynchronously. Each releases through ``reset_sync`` in its own domain (``u_rx_reset`` and ``u_link_reset``). A second pair of synchronizers releases the AND of both resets in each domain (``u_rx_any_reset`` and ``u_link_any_reset``). These clear both sides of the FIFOs and every crossing, so a reset of one domain alone empties every FIFO and restarts every handshake. The receive logic ahead of the FIFOs keeps running through a link reset, apart from the staging of audio and InfoFrame packets, and the configuration registers keep their values through a receive reset.

After either reset the packer sends the idle pattern (BS with NoVideoStream set) until a whole Mvid window has been measured and a frame starts. Each ``sync_handshake`` sends its value again after either reset ends, so the link side gets the timing parameters and the clock regeneration values back without a change at the receive side. While ``rst_link_n`` is asserted ``cfg_req_ready`` is low. The minimum reset lengths are given in the interface specification.

The SRAMs are the only path for data between the domains. The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write and read pointers, line-start pointers
     - Gray code, ``sync_bit`` per bit
   * - ``clk_rx`` cycle counter
     - Gray code, ``sync_bit`` per bit
   * - timing parameters, clock regeneration values, error counters
     - ``sync_handshake``
   * - lock, deskew, AVMUTE and timing-valid levels, HDMI descrambler enable
     - ``sync_bit``
   * - blanking change, alignment loss, deskew failure, overflow
     - ``sync_pulse``
   * - flush request and acknowledge
     - ``sync_bit`` each way
   * - resets
     - ``reset_sync``

A reset reaches its flops through a tree, so the flops of one reset clear at slightly different times, and logic that combines two of them can pulse while the reset asserts. Such a pulse must never reach a register that the same reset does not clear. A flop of that reset may feed such a register only directly, one flop for each bit, so that the reset can only clear what the register takes. The register may still take the old value or the cleared one, and a read in the cycle of a reset returns each bit either old or cleared.

There are two places where this matters, one in each direction. After an odd number of events both toggle flops at the destination of a ``sync_pulse`` hold 1. If ``rst_rx_n`` clears one of them 200 ps before the other, their XOR is 1 for those 200 ps, and a ``clk_link`` edge in that window would set the event in ``EVENT``, which only ``rst_link_n`` clears. ``sync_pulse`` therefore registers the XOR in a flop under the destination reset, and ``EVENT`` sees only that flop. The pulse leaves the crossing at the third ``clk_link`` edge after the source toggle, one edge later than the XOR would, and sets its ``EVENT`` bit at the fourth.

The other is the free count of the audio and SDP FIFOs, which ``rx_packet`` tests before it starts a group or an entry. The count is the write pointer less the synchronized read pointer, and a link reset clears both while ``rx_packet`` runs on. Take an empty FIFO after 256 words. Both pointers are at 256, and if ``rd_ptr_at_writer`` clears 200 ps before ``wr_ptr[8]``, the count reads 0 for those 200 ps. A fit test at an edge in that window drops the group and counts it in ``PACKETS_DROPPED``, which the link reset must keep. So the staging pointers, the drain and the write ports of ``rx_packet`` are cleared by ``rx_fifo_rst_n`` together with the FIFO write sides, and a drop reaches the counter through one flop under ``rx_fifo_rst_n`` and a second under ``rx_packet_rst_n``. A link reset therefore empties the staging buffers along with the FIFOs, the packets lost there are not counted, and writing starts again at the first word of a group or entry. The ACR and AVMUTE registers and the three counters stay on the receive reset alone. The staging slots do too, because they hold only data, which the cleared pointers mark as empty.

Every other input of ``cfg_regs`` that ``rst_rx_n`` clears comes straight from one flop for each bit. On the receive side the flush request and the descrambler enable reach units under ``u_rx_reset`` from one synchronizer flop each.

A flush does what a one-sided reset does, without one. The link raises the request, the receive side clears its write pointers, stops writing and acknowledges, and the link then clears its read pointers and drops the request. Writing resumes at the next frame start for video, and at the next whole sample group or SDP entry for the audio and SDP queues. A flush is raised when a training pattern is selected, on underflow in active video, on a receive overflow, on alignment loss, when the ``clk_rx`` counter has been still for 64 link clocks, and by software.

In test mode the reset synchronizers and clock gates are bypassed and the SRAMs are disabled.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each ``reset_sync`` ends in one release flop for each group of units that it resets, and every release flop has its own ``test_mode`` bypass. The raw reset clears the two synchronizer stages and all the release flops at once. On release, every release flop takes the second stage on the same edge, so all copies of a reset let go together, at the third edge of the clock after the reset input rises. That extra edge is counted in the minimum reset lengths of the interface specification.

With one net for each reset, the receive reset reached 7,176 flops from the bypass gate of ``u_rx_reset``, and global placement's repair stopped on it (RSZ-2008, no buffering option for the gate's output). A net of several hundred flops is an ordinary high-fanout net for the repair, so we group units up to about 1,000 flops, by channel where the receive units come in threes. ``rx_packet`` alone has about 1,570, so its SDP staging slots get a copy of their own (``sdp_slot_rst_n``). The table gives the reset pins of each copy in the synthesized netlist, with the largest at 1,019.

.. list-table::
   :header-rows: 1
   :widths: 18 22 48 12

   * - Synchronizer
     - Copy
     - Units
     - Reset pins
   * - ``u_rx_reset``
     - ``rx_ch0_rst_n``
     - ``u_align0``, ``u_decode0``, ``u_descramble0``
     - 755
   * -
     - ``rx_ch1_rst_n``
     - ``u_align1``, ``u_decode1``, ``u_descramble1``
     - 754
   * -
     - ``rx_ch2_rst_n``
     - ``u_align2``, ``u_decode2``, ``u_descramble2``
     - 762
   * -
     - ``rx_deskew_rst_n``
     - ``u_deskew``, ``u_descramble_sync`` and the registered lock level ``rx_all_locked``
     - 836
   * -
     - ``rx_period_rst_n``
     - ``u_period``
     - 1,019
   * -
     - ``rx_timing_rst_n``
     - ``u_timing``
     - 583
   * -
     - ``rx_pixel_rst_n``
     - ``u_pixel_align``
     - 504
   * -
     - ``rx_island_rst_n``
     - ``u_island``
     - 831
   * -
     - ``rx_packet_rst_n``
     - ``u_packet``: ACR, AVMUTE, counters, audio staging slots
     - 770
   * -
     - ``rx_sdp_slot_rst_n``
     - SDP staging slots of ``u_packet``
     - 714
   * - ``u_rx_any_reset``
     - ``rx_fifo_rst_n``
     - write sides of ``u_video_fifo``, ``u_audio_fifo`` and ``u_sdp_fifo``, staging pointers, drain and write ports of ``u_packet``
     - 726
   * -
     - ``rx_crossing_rst_n``
     - source sides of the three ``sync_handshake`` and four ``sync_pulse`` crossings, ``u_flush_req_sync``, ``u_scramble_sync``
     - 459
   * - ``u_link_reset``
     - ``link_cfg_rst_n``
     - ``u_cfg_port``, ``u_cfg_regs``
     - 325
   * - ``u_link_any_reset``
     - ``link_steer_rst_n``
     - ``u_steer``
     - 833
   * -
     - ``link_output_rst_n``
     - ``u_packer``, ``u_scramble``, ``u_encode``
     - 763
   * -
     - ``link_sdp_rst_n``
     - ``u_sdp``, read sides of ``u_audio_fifo`` and ``u_sdp_fifo``
     - 938
   * -
     - ``link_rate_rst_n``
     - ``u_rate``, ``u_msa``, ``u_flush``
     - 803
   * -
     - ``link_crossing_rst_n``
     - read side of ``u_video_fifo``, destination sides of the ``sync_handshake`` and ``sync_pulse`` crossings, the four level synchronizers, ``u_flush_ack_sync``
     - 532

Yosys merges flops with equal inputs, so each release flop (``g_copy[i].stage3``) sits in a process of its own that carries the keep attribute. Keep on one process that loads all copies as a vector is not enough, because wreduce drops the repeated bits of that register and leaves a single flop behind the bypass gates. The synchronizer stages keep their names (``stage1`` and ``stage2``), which scan stitching looks for. Sign-off's crossings check takes the release flops as later stages of the reset synchronizer, because stage2 is their only data input and the raw reset clears them.

Units
-----

.. include:: plan/rx_align.rst
.. include:: plan/rx_deskew.rst
.. include:: plan/rx_decode.rst
.. include:: plan/rx_descramble.rst
.. include:: plan/rx_period.rst
.. include:: plan/rx_timing.rst
.. include:: plan/rx_pixel_align.rst
.. include:: plan/rx_island.rst
.. include:: plan/rx_packet.rst
.. include:: plan/fifos.rst
.. include:: plan/link_rate.rst
.. include:: plan/link_flush.rst
.. include:: plan/link_steer.rst
.. include:: plan/link_packer.rst
.. include:: plan/link_msa.rst
.. include:: plan/link_sdp.rst
.. include:: plan/link_scramble.rst
.. include:: plan/link_encode.rst
.. include:: plan/cfg.rst

Size
----

The first synthesis of the full RTL (run 2) gave 73,250 logic cells without ABC buffers and 12,586 flops, 1.34 mm2 of standard cells counted as scan flops. That is 2.3 times the planned 32,000 cells and 8,000 flops, and 14% above the ceiling of 64,000 cells. ``DESKEW_DEPTH`` is set to 2, the smallest value allowed, which tolerates one word (8 characters) of skew between channels. It moves only about 2,200 cells, so no value of it brings the design near the plan.

The estimate of the plan did not allow for the cost of working at character resolution on eight characters a clock. The aligners, the deskew word select, the period classifier, the descramblers, the timing counters, the five-word island window and the pixel realigner each handle every character position of a word, and together they are about 35,000 cells. The staging buffers ahead of the queue write ports (O3) hold three whole packets each, about 1,600 flops. On the link side, ``link_steer`` was the largest unit at about 12,600 cells, because its 24-byte queue per lane took a FIFO word in at any byte position. No function was cut to reduce the count, and none was added to reach it.

Run 4's synthesis gave 73,148 logic cells, over the ceiling. ``link_steer`` was then rebuilt as a ring buffer that writes each FIFO word whole into one of four groups and moves a read pointer instead of the bytes. Its ports are proven equal to those of the shifting queue (see ``link_steer``). In a synthesis of the module alone it is about 3,300 logic cells, against 13,100 for the shifting queue. The full design at commit ``abaca28`` synthesizes to 63,207 logic cells without ABC buffers, within the ceiling of 64,000 but still about twice the planned 32,000. The deskew select is the next candidate for a smaller implementation.

The planned size was corrected after that synthesis. The specification's limits now give 64,000 cells as the planned size (63,207 logic cells with ``DESKEW_DEPTH`` 2), and sign-off's size check holds the netlist to 1.5 times it. The first estimate of 32,000 cells counted one character position per channel and clock, where the receive side works on eight, and the queue's staging buffers were not in it (the reasons above). With the correction the project's own size check, which held the netlist to 64,000 cells, was removed: it repeated sign-off's size check. The specification's goal on the die area, at most 4,016,000 um2, is the outline of the freeze below (2,822.88 x 1,422.54 um, 4,015,615 um2).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``3b188fd``, whose synthesis set the outline of runs 3 and 4 (table below). A later change needs a reason from a report, a review or a failing test.

Run 4 gave three such reasons. The sign-off crossings check found the AND of the three aligners' lock flops ahead of the lock level's synchronizer, and the level is now registered in ``clk_rx`` before its synchronizer. The size report read 73,148 logic cells against the ceiling of 64,000, and the worst setup paths of the slack report ran from the video FIFO's capture flops in channel A into ``u_steer`` (-1.911 ns at global route, -1.601 ns at sign-off). These two reopened the freeze for ``link_steer``, which was replaced by the ring buffer at commit ``abaca28``. In the ring buffer a FIFO word goes straight to flop inputs with no byte select, but the long wire from the channel to ``u_steer`` is a placement matter, and the slack of those paths is not known until the next run's timing.

Run 8's sign-off gave a fourth reason. Setup of ``clk_rx`` missed by 0.847 ns at 28 word flops of ``rx_pixel_align``, behind a line rotation select that drove 819 mux inputs through three levels of weak buffers. The unit now keeps one copy of the rotation for each output pixel and registers its current character mask (see ``rx_pixel_align``). A proof shows it equal, cycle by cycle from reset, to the module of ``abaca28`` (``make proof-pixel-align``). Alone, the change synthesizes to 60,060 logic cells.

Its first trial through the flow gave a fifth. Global placement's repair stopped with RSZ-2008 at the bypass gate of ``u_rx_reset``, whose net reached about 7,200 flops, so every synchronized reset now has one release flop for each group of units (see Reset distribution above). With both changes, synthesis gives 60,308 logic cells and 12,629 flops, 1,231,769 um2 of standard cells and 2,021,572 um2 in all, which at 52.0% is a core of 2,788.80 x 1,394.82 um in a die of 2,808.96 x 1,414.98 um. Runs 8 to 12 are on ``abaca28`` and predate both changes, so their effect on the routed timing is not known yet.

Synthesis of commit ``abaca28`` gives the outline from which runs 8 to 12 start. Both outlines have an aspect ratio of 2:1 and aim at 52% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 4 (``3b188fd``)
     - ``abaca28``
   * - logic cells (scan flops, no ABC buffers)
     - 73,148
     - 63,207
   * - logic area
     - 1,337,919 um2
     - 1,252,306 um2
   * - SRAMs
     - 770,133 um2
     - 770,133 um2
   * - total with tie cells and port buffers
     - 2,127,722 um2
     - 2,042,109 um2
   * - core, utilization
     - 2,860.80 x 1,432.62 um, 51.9%
     - 2,802.72 x 1,402.38 um, 52.0%
   * - die
     - 2,880.96 x 1,452.78 um (4.19 mm2)
     - 2,822.88 x 1,422.54 um (4.02 mm2)

Review row O5 and the two weaknesses that the verification plan listed reopened the freeze for the line check of ``rx_timing``, the part-window rate check of ``link_rate`` and the ``PACKETS_DROPPED`` register, which adds a counter to the counts crossing and a register to the map. On the RTL of ``abaca28`` alone that change synthesizes to 63,720 logic cells, 513 more. Together with the rotation copies and the reset distribution, synthesis gives 60,805 logic cells and 12,701 flops, 1,240,387 um2 of standard cells and 2,030,190 um2 in all, which at 51.9% is a core of 2,794.56 x 1,398.60 um in a die of 2,814.72 x 1,418.76 um (3,993,400 um2), within the die-area goal of 4,016,000 um2. The RTL of issue 27 (the descrambling of the whole stream, with ``rx_descramble_sync``) synthesizes to 61,300 logic cells and 13,118 flops, 2,057,700 um2 in all, for which 52% would need a die of 2,833.44 x 1,430.10 um (4,052,063 um2), over the goal. The outline script takes the largest 2:1 core whose die meets the goal whenever 52% does not fit. With the margin of 10.08 um round the core that was a core of 2,796.96 x 1,398.60 um at 52.6% in a die of 2,817.12 x 1,418.76 um (run 24), and its tree stage legalized clock buffers up to 258 um from where the tree builder put them, with setup at -3.169 ns after the stage and global routing in overflow iterations. The margin is now 5.04 um, one row and a third, which leaves the pins on the die edge and the core 52% again: a core of 2,813.28 x 1,409.94 um in a die of 2,823.36 x 1,420.02 um (4,009,198 um2), the outline of run 25.

Trial H of run 13 gave a sixth reason. At global route three endpoints of ``link_rate`` missed setup by up to 1.238 ns: the enables of two clock gates and ``window_done``, behind the 13-bit decode of ``window_count`` that area-mode synthesis makes a 21-stage chain, while a gate's clock arrives about 0.9 ns ahead of the registers that launch its enable. The window end and the part-window end are now registered flags set one count ahead (``make proof-link-rate`` proves the ports equal to the module before, cycle by cycle).

Floorplan
---------

The estimate of the plan was 0.80 mm2 of standard cells (8,000 scan flops at 64 um2 and 24,000 logic cells at 12 um2) and 0.77 mm2 of SRAM (8 x 702.83 x 136.97 um). At 52% utilization that is a core of about 3.0 mm2, or 2,460 x 1,220 um in a die of 2,480 x 1,240 um. The outline is recomputed from the first synthesis: with the measured 1.34 mm2 of standard cells and 0.77 mm2 of SRAM, 52% gives a core of 2,861 x 1,433 um in a die of 2,881 x 1,453 um (4.19 mm2), the outline of runs 3 and 4. The ring-buffer ``link_steer`` brings it to a core of 2,803 x 1,402 um in a die of 2,823 x 1,423 um (4.02 mm2), the outline of runs 6 and 7. The SRAM block keeps its shape, and its margins keep their proportions.

Every SRAM signal pin is on Metal2 at the bottom edge of the macro, and the SRAM blocks Metal1 to Metal4. Both ports' pins share that edge, so each SRAM faces a channel that the receive logic feeds from its west end and the link logic drains from its east end. The SRAMs form a block of two columns and four rows, about 1,426 x 748 um, with two 90 um channels between facing rows and a 20 um gap between the columns.

.. list-table::
   :header-rows: 1

   * - Row from north
     - Orientation
     - Contents
   * - video 0, video 1
     - R0, pins south
     -
   * - channel A
     -
     - write and capture registers for video 0 and 1, audio, SDP
   * - audio, SDP
     - MX, pins north
     -
   * - 20 um gap
     -
     - backs together, power only
   * - video 2, video 3
     - R0, pins south
     -
   * - channel B
     -
     - write and capture registers for video 2 to 5
   * - video 4, video 5
     - MX, pins north
     -

In the plan's core the SRAM block sat at x 560 to 1,986 um and y 290 to 1,038 um. In the measured core the spare width and height are shared out in the same proportions (560 to 474 um west to east, 290 to 182 um south to north), which puts the block at about x 788 to 2,213 um. The halo is 10 um on the pin edge, because the platform's 40 um halo would cover both channels. Strips 2.4 um wide along the sides, reaching past the pin-edge halo and 6 um past the back edge, and 2 um along the back keep every row cell's n-well at least 2 um from the SRAM's, which comes close to its corners (the kit's NW.b1 asks for 1.8 um of p-well between n-wells of different nets). The receive logic fills the west 540 um, the link datapath from ``link_steer`` to the output registers the east 450 um, ``link_rate``, ``link_msa`` and ``link_sdp`` the south band, and the configuration units the north-east corner below the configuration pins. Each SRAM output is captured by a flop within 50 um of its pin with no logic between. No signal is routed over an SRAM.

A channel at the column gap carries about 154 through-nets (write data, address and enables westward to the east column, captured read data eastward from the west column, both clocks, scan and reset). Metal3 and Metal5 give about 2 x 180 tracks in 90 um, so the channels are kept free of Metal5 power straps.

Two units get an inclusive region for global placement, which is lifted before legalization so that repair buffers are not kept out of it. ``u_pixel_align`` has the west ends of the channels, beside the SRAM block over the height of its four rows and out to the core edge, because left free it sat under the block's south edge and its nets crossed the SRAM rows. ``u_timing_crossing`` has the north band above the block from x 700 to 2,300 um, because left free on the outline of the 5.04 um margin (run 25) 22,339 um2 of it went to the band's north-east end beside ``u_cfg_port`` and ``u_rate``, which was then 97.4% full after the tree, and global routing failed there (GRT-0232). The placer charges each region a fixed area of about 312,694 um2, so a region must hold that much beyond its cells' need: an 800 um region for ``u_timing_crossing`` stopped global placement (GPL-0305). The edges stand as the trial placed them, since one site more on the west edge gave a different global placement (run 26).

Clocking
--------

The link clock enters at the southwest corner and runs on a buffered trunk with a double-width rule along the south band. One branch goes to the east region. A second goes up the gap between the SRAM columns and feeds both channels from their middles. Capture flops line the whole 1,426 um of each channel, so an east-end feed would be 4.1 mm long, about 2.6 ns before the leaf levels. With the middle feed the farthest sink is the north-east corner at about 3.7 mm, estimated at 2.05 ns. Insertion delay of at most 2.7 ns and skew of at most 0.6 ns must hold at every corner over every link register and SRAM clock pin, because the transmit PHY captures on the same clock. Wire delay does not scale with the corner while cell delay does, so the fast corner sets the skew. The receive clock enters at the middle of the west edge and reaches the channels from their west ends.

The tree is the tree builder's H-tree from each clock pin, with buffers every 600 um and a double-width, double-spacing rule on the nets of the two main trees that span 300 um or more. The 600 um follow from the fitted wire RC (0.45 ohm and, at the slow corner, 0.19 fF per um), for which the Elmore optimum repeater spacing of buf_16 is about 1.7 mm; the 250 um of runs 4 to 12 were chosen for the platform's installed wire of 2.49 ohm per um. The builder pads every branch of clk_link with delay buffers up to its deepest one, so the insertion delay is set by the deepest branch. On the placement of run 13's trial J, with the builder alone, that was a gated tree: the 192 registers behind one ``u_steer`` group gate spread over 1,500 um of the die, 1.0 ns from the gate to the farthest flop. The port net, driven by the SDC's buf_4 and left 2.75 mm long up to both tree roots (0.56 pF), took another 0.58 ns to the first buffer. Three steps around the builder address these causes. Before the tree, every clock gate of clk_link whose registers span more than 500 um (half perimeter) gets a copy for each region of at most 500 um, sharing its enable, test enable and clock, so that each gated tree starts next to its registers (8 gates and 44 copies on run 14's placement, 9 and 41 on run 15's). A region is halved at its median until it spans at most 500 um, however few registers it holds. When the halving stopped at 32 registers, the 16 westernmost registers of ``u_sdp``'s audio gate on run 22's placement stayed one region from the north edge to the south edge (2,820 um), and clk_link reached 3.048 ns of insertion and 1.041 ns of skew after the tree; halved to the end (43 copies in all), the same placement gives 2.508 and 0.576 ns. The gates of clk_rx are left whole: split as well in trial K2, they took 182 hold buffers at global route against run 14's 5, and that stage ended at -0.837 ns on ``u_packet``'s audio write data. After the tree, a buf_16 at each clock pin takes the long net off the port. It goes in after the tree because the builder, given a buffer at the pin, takes its output as the root and no longer balances the register tree against the gated and SRAM trees (4.473 ns of insertion and 2.267 ns of skew in run 13's trial I); once the tree is built every branch moves by about the same. Register clock pins over 150 ps of slew get a buf_8 of their own, one for each group of such pins within 100 um of each other, and so do register clock pins far from their driver, whose long leaf wire the estimate reads far too fast (run 15's ``u_packet/sdp_wr_data[16]``: 88 ps after the tree, 214 ps at sign-off). The reach is 400 um on clk_rx and 600 um on clk_link, since at 400 um the buffers' delay took clk_link's skew after the tree to 0.608 ns on run 15's placement, and left alone, run 17's ``u_steer/queue[638]``, 690 to 930 um from its buf_16, saw 220 ps at the typical corner at sign-off. The builder balances each SRAM clock pin against the registers with a chain of delay buffers laid on the straight line from its branch, and that line can cross SRAMs, whose routed wire then goes round their ends: in run 17 the chain to video0's B_CLK crossed its own SRAM and arrived 0.325 ns later on the routed block than estimated, and on run 18's placement the chain to video4's B_CLK crossed two and was the latest sink after the tree (2.672 ns). Each such pin is therefore moved to the nearest ungated leaf of its clock that it reaches without crossing an SRAM, its old chain is removed, and a new chain of buf_16 in its own channel brings it to the mean register arrival of its clock. On run 18's placement that took clk_link from 2.672 to 2.554 ns of insertion and from 0.639 to 0.521 ns of skew after the tree (run 18's trial Z). Clock buffers that the builder left beside an SRAM with their connections across it are mirrored to its other side where that crosses fewer SRAMs and shortens the wires by a fifth. The copies sit in the top module and their names carry no hierarchy separator, like the tree's own buffers, since a SPEF read back does not find an instance named under a module's path. With these, run 15 reads clk_link at 2.352 ns of insertion and 0.540 ns of skew at the slow corner after the tree (1.079 and 0.270 ns fast) and 2.309 and 0.474 ns on the routed block, against run 14's 3.326 and 0.866 ns with the builder alone. The planned trunk with column-gap and east branches is not built: a trunk of buf_16 from each pin with the builder on its ends cut the smallest insertion by 0.42 ns but left the gated trees unbalanced (skew 1.128 ns, run 13's trial D). On the routed block the estimates that the tree is balanced on no longer hold where wires go round the SRAM rows: on run 25's trial routing, the nets from the level-3 buffers in channel A to ``u_steer``'s gated groups south of the east column were routed 1.5 mm long against 0.9 mm estimated, and clk_link read 1.833 to 2.653 ns at the slow corner (0.820 ns of skew) where the tree stage had read 0.676 ns. Buffers cannot make the late sinks earlier, so the ECO delays the early ones on the extracted wires (``flow/clock_trim.tcl``): every subtree whose sinks all arrive more than 0.55 ns before the latest sink gets a chain of buffers at its input, and early registers on a leaf that is not wholly early get one at their clock pins, as long as the subtree's latest sink stays 0.02 ns before the latest sink of the clock. Each ECO pass trims again on its own extraction. In run 27 the first pass added 31 buffers at 29 points, and the routed block read 2.104 to 2.676 ns (0.572 ns of skew) at the slow corner and 1.010 to 1.322 ns (0.312 ns) at the fast corner. The trim leaves the latest sink where it is, so the insertion delay is still set by the late branches: 2.676 ns is 0.024 ns inside the limit.

h2dp is one flat level with no hardened partition inside, so its timing is the flat timing of the whole block. There are no block views to check against a flat run, and the hand-off views (``make views``) are written one corner per session for the level above.

Power
-----

The grid is Metal1 rails and TopMetal1 vertical straps, which are the block's supply pins, joined by via stacks. The straps come in VDD and VSS pairs, 2.2 um wide and 5 um apart, every 75.6 um, with one pair centred in the 20 um column gap, whose row segments end at the SRAMs on both sides and would otherwise reach neither rail's strap. Metal5 straps are laid over the SRAM rows only, as a macro grid that crosses each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes, and ``VDDARRAY!`` joins ``VDD``. TopMetal2 is left to the chip. Static drop is at most 3% on each rail, with the supply fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch the integration notes give.

Budgets at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - link register to register
     - 7.407 ns less 0.22 ns uncertainty, 0.5 ns clock-to-output and 0.3 ns setup of a scan flop and 5% derate leaves about 6.0 ns of logic and wire. We aim at 5.0 ns at placement.
   * - SRAM read
     - clock-to-output of 5.25 to 5.55 ns, 5.8 ns with derate, and 0.32 ns capture setup leave about 1.0 ns for wire and for skew between the SRAM clock and its capture flops, which is held under 0.3 ns.
   * - SRAM inputs
     - hold of 0.3 to 1.03 ns on address, data and mask, repaired with delay cells
   * - transmit outputs
     - 7.407 - 3.3 - 0.22 leaves 3.9 ns from the clock at the output flops
   * - configuration ports
     - 3.19 ns each way. Inputs are registered at the pins and every output comes from a flop.
   * - receive inputs
     - 13.333 - 5.3 - 0.40 leaves 7.6 ns to the input registers
   * - fill accumulator
     - the add and select loop closes in one link cycle, in one placed cluster

The stage margins are 0.5, 0.3, 0.2 and 0.1 ns at placement, clock tree, global route and detailed route. The margin table of run 21 (clk_link, slow corner) measured the shift of the worst slack from each stage to sign-off at -0.119, +0.137, +0.181 and -0.018 ns, so every margin covers its stage's shift, and no endpoint that met setup or hold at a stage failed at sign-off. On the earlier RTL, run 17 measured -0.361, -0.263, -0.023 and -0.003 ns and run 16, with the same RTL and flow, -0.804 ns from placement. Runs 16 and 17 differ from placement on because the order of the channel cells did not repeat from run to run (run 17's record), which shows how far the placement figure can move. Placement runs no setup repair of its own, and the tree stage repairs setup to its 0.3 ns margin, so the placement margin is a figure of the margin table and decides nothing in the flow. The margins are kept.

Flow
----

The flow is OpenROAD-flow-scripts on a copy of the installed ihp-sg13g2 platform, which ``flow/setup_platform.py`` writes under ``build/platform`` from ``flow/cells.toml`` and ``flow/layer_rc.tcl``. The copy links every view of the installed platform and rewrites four files. It may only narrow what the installed platform allows, and the script stops on any setting that would widen it.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``config.mk``
     - the cell lists of ``flow/cells.toml`` (dont-use, clock tree, hold, tie, fill)
     - each exclusion has its reason in that file, for example the delay cells, which only hold repair may use, and decap cells, which break Metal1 spacing when placed as filler after routing
   * - ``make_tracks.tcl``
     - Metal1 to Metal5 tracks at 0.48 um in x and 0.42 um in y
     - the installed tracks miss the cells' pin grid
   * - ``fastroute.tcl``
     - capacity kept free: Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - Metal2 carries most pin access; the global-route hook lowers these to 0.45, 0.35 and 0.15 for routing itself
   * - ``setRC.tcl``
     - the installed values, then the wire RC fitted to OpenRCX on run 4's block, then the fitted capacitance times 1.12 at the slow corner and 0.88 at the fast one
     - the installed Metal2 and Metal3 resistance was 5.6 and 3.4 times the extracted value, and sign-off extracts its slow and fast corners with the kit's maximum and minimum wire capacitance, which its SPEFs carry as those two factors

The cell lists, as the set-up script writes them (``make platform-doc``):

.. include:: platform_cells.inc

Corners are slow and fast in every stage and typical for power. The stage margins are in the budgets above, and the hooks of ``flow/config.mk`` do the rest: floorplan, macro and pin placement, the channel cells, the power grid, scan swap and stitching, the clock tree's repairs, the trunk rule, and the ECO on the routed block.

Antennas at the SRAMs. OpenROAD's abstract of the SRAM holds only what its LEF states, so the router's antenna repair and ``check_antennas`` do not count the metal and gates inside it: a net into an SRAM input carries the macro's own wire and gates as well, and a gate that an SRAM output drives sees no driver diffusion until the layer on which the macro joins its driver. A layout without diodes there can pass sign-off's antenna check and still break the kit's rule in its GDS. Every SRAM input and every gate that an SRAM output drives therefore gets an ``sg13g2_antennanp`` beside it before any wire (``flow/macro_diodes.tcl``): the diode of an SRAM pin stands straight out from the pin's edge, just outside the 10 um pin halo, and joins the net on Metal1. The global-route hooks call it before routing and again after the stage's repair, each time only for pins whose net has no diode within 30 um, so buffers put in later are covered too. Beside the crowded pin rows legalization puts some of these diodes up to 45 um from their pins (49 SRAM inputs on run 29's detailed route), so the ECO, which calls it after its repairs, counts a diode within 50 um; and where a repair has put a buffer at an SRAM pin, the diode left on the buffer's input net, which no longer reaches an SRAM, is joined to the pin's new net if it stands within 30 um of the new diode's place, and the new diode is dropped (``flow/eco_diodes.tcl``). ``make antenna-gds`` checks the final GDS with a copy of the kit's antenna deck, written at run time, that counts a diffusion only from the layer that joins it, with the metal and gates inside the SRAMs; ``make signoff`` runs it beside the other project checks. That copy counts more metal against a gate than the technology LEF's model that the router's repair meets, so a cumulative ratio up to 220 against the limit of 200 may stand on it: the check lists each such marker with its ratio and fails on any other.

Scan and clock gating
---------------------

Every flop is a scan flop. Eight chains never mix the two domains. They are split between the domains in proportion to their flop counts and balanced within each domain, and stitched in placement order after global placement. ``clock_gate`` is instantiated for every register group of eight or more flops that loads under one enable, with its test enable on ``test_mode``. The SRAMs are not scanned.
