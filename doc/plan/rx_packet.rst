rx_packet
---------

The packet unit sorts the corrected packets from ``rx_island`` by type. Clock
regeneration (ACR) and general control (GCP) packets update registers. Audio
sample packets become audio FIFO words and InfoFrames become SDP FIFO entries.
A FIFO write port takes one word a clock, while a packet can bring 8 audio
words or a 9-word entry every 4 clocks. Each port therefore has a staging
buffer of three packet slots, loaded whole in one cycle and drained one word
a clock.

Ports
~~~~~

===================== ===== ====== ========================================
Port                  Dir   Width  Meaning
===================== ===== ====== ========================================
``clk``               in    1      ``clk_rx``
``rst_n``             in    1      asynchronous reset, active low
``sdp_slot_rst_n``    in    1      asynchronous reset of the SDP staging
                                   slots, active low
``fifo_rst_n``        in    1      asynchronous reset of the staging
                                   pointers, drains and write ports, with
                                   the FIFO write sides, active low
``test_mode``         in    1      clock gate test enable
``flush``             in    1      flush request from the link side (level)
``pkt_valid``         in    1      packet pulse from ``rx_island``
``pkt_header``        in    24     {HB2, HB1, HB0}
``pkt_body``          in    224    subpacket n at [56n+55:56n]
``pkt_corrected``     in    1      packet had a corrected error
``pkt_uncorrectable`` in    1      packet is uncorrectable
``acr``               out   40     [19:0] CTS, [39:20] N
``avmute``            out   1      AVMUTE from the last GCP
``aud_wr_data``       out   32     audio FIFO word
``aud_wr_en``         out   1      audio FIFO write
``aud_wr_free``       in    9      audio FIFO words free
``aud_wr_open``       in    1      audio FIFO write side open
``sdp_wr_data``       out   32     SDP FIFO word
``sdp_wr_en``         out   1      SDP FIFO write
``sdp_wr_free``       in    9      SDP FIFO words free
``sdp_wr_open``       in    1      SDP FIFO write side open
``bch_corrected``     out   16     packets with a corrected error
``bch_uncorrectable`` out   16     uncorrectable packets
``packets_dropped``   out   16     packets lost for lack of room
===================== ===== ====== ========================================

Packet types
~~~~~~~~~~~~

============= ============================================================
HB0           Action
============= ============================================================
0x01 ACR      ``acr`` takes CTS = {SB1[3:0], SB2, SB3} and N = {SB4[3:0],
              SB5, SB6} of subpacket 0
0x02 audio    one group of two audio words per subpacket whose sample
              present bit (HB1 bit n) is set, left word first
0x03 GCP      SB0 bit 0 sets ``avmute``, SB0 bit 4 clears it, both set is
              ignored
0x80 to 0x8F  one 9-word SDP entry
other         ignored
============= ============================================================

Uncorrectable packets of every type are ignored (and counted). ``acr`` and
``avmute`` change 1 cycle after ``pkt_valid``.

An audio word has the sample in [23:0], the V, U, C and P bits in [24] to
[27], [28] set for the right channel, the B flag of the subpacket (HB2 bit
4+n) in [29] and [31:30] at 0. The left sample is {SB2, SB1, SB0} with V, U,
C, P from SB6 bits 0 to 3, the right sample {SB5, SB4, SB3} with SB6 bits 4
to 7.

An SDP entry carries the InfoFrame in the DisplayPort SDP layout:

======== =================================================================
Word     Contents
======== =================================================================
0        {HB3, HB2, HB1, HB0} = {HDMI HB1[5:0] and 2'b00, 0x1B, HDMI HB0,
         0x00}
1 to 7   DB0 to DB27, four bytes a word, lowest byte first, where DB k is
         InfoFrame byte PB k and PB(7n+m) is byte m of subpacket n
8        DB28 to DB31, all 0
======== =================================================================

Staging and drain
~~~~~~~~~~~~~~~~~

A packet goes into a free slot in the cycle after ``pkt_valid``. A slot is
also free when its last word leaves in that same cycle. With no free slot
the packet is dropped and counted. The drain takes the oldest slot and writes
one word a clock, so the first word is on ``aud_wr_en`` or ``sdp_wr_en`` 2
cycles after ``pkt_valid``, and back-to-back slots follow with no gap.

A group or an entry starts only when it fits in the FIFO whole. The test at
its first word is

.. code-block:: text

   free >= size + (word written this cycle) + (word written last cycle)

with size 2 for a group and 9 for an entry. The two extra terms cover the
words still on their way into the FIFO, so the test also holds when the free
count lags the write by a cycle. Once started, a group or entry is written on
consecutive cycles. A group that does not fit is skipped in one cycle and the
next present subpacket is tried. An entry that does not fit is dropped in one
cycle. A packet counts once in ``packets_dropped`` if any of its groups was
skipped.

With packets every 4 clocks and FIFOs with room, up to 5 audio packets with
four samples each or 4 InfoFrames in a row are taken without a drop. At one
audio packet per 8 clocks or one InfoFrame per 9 clocks the staging never
fills.

Flush
~~~~~

While ``flush`` is high, the slots are emptied, the drain stops, no word is
written and arriving packets are ignored without being counted. The write
enables are masked by ``flush`` after their flops, so a word decided in the
cycle before the flush never reaches the FIFO. A group or entry cut by the
flush is lost with the rest of the FIFO, which the same signal clears.
``acr`` and ``avmute`` keep working during a flush.

Once ``flush`` is low, packets go into the slots again at once. The FIFO
reopens its write side only at the fourth clock edge after ``flush`` falls,
and its free count reads 0 until then (see the FIFOs between the domains).
Each drain therefore waits for ``aud_wr_open`` or ``sdp_wr_open`` before it
tests the fit, so a packet that arrives just after a flush is written and not
dropped as at a full FIFO. The staging buffer starts empty, so the first word
written is the first word of a group or entry.

A packet that arrives while a drain waits is held in its slot, and one that
finds all three slots taken is dropped and counted as usual. At one packet
every 4 clocks, at most one arrives during the wait. Four InfoFrames in a row
still fit, as they do without a flush. A row of full audio packets whose first
packet comes in the first three cycles after ``flush`` falls fits only 4
packets, and the fifth is dropped and counted.

Counters
~~~~~~~~

The three counters are 16 bits, saturate at 0xFFFF and are cleared only by
reset. ``bch_corrected`` and ``bch_uncorrectable`` count every packet with the
flag set, of any type. ``packets_dropped`` counts packets that did not get a
slot and packets that lost a group or entry at the FIFO, up to three in one
cycle. A drop is counted 2 cycles after it is decided, because it passes two
flops on the way (see Resets). All three go to the register file with the
video FIFO's overflow count through one ``sync_handshake``, as
``BCH_CORRECTED``, ``BCH_UNCORRECTABLE`` and ``PACKETS_DROPPED``.

Every slot (232 or 238 flops), the ACR register, both write data registers
and the three counters load through ``clock_gate`` cells.

Resets
~~~~~~

The unit has three resets. ``rst_n`` and ``sdp_slot_rst_n`` are copies of the
receive reset, and ``fifo_rst_n`` is the reset of the FIFO write sides, which
both resets assert. ``fifo_rst_n`` clears the staging pointers, both drains,
the write enables and write data, because the drains act on the FIFO free
counts. A link reset therefore empties the staging buffers like a flush, and
the packets lost with them are not counted. ``rst_n`` clears ``acr``,
``avmute``, the counters and the audio slots, and ``sdp_slot_rst_n`` the
three SDP slots (714 flops). With a single reset the unit alone would load
one reset net with about 1,570 flops. The slots hold only data, and after
``fifo_rst_n`` the cleared pointers mark them empty.

While a link reset clears the FIFO and drain flops one at a time, the free
count and with it a drop decision can pulse. A drop is therefore first held
in a flop under ``fifo_rst_n`` and then copied bit by bit into a flop under
``rst_n``, and only that flop reaches the adder of ``packets_dropped``. A drop
decided in the cycle before a link reset can go uncounted.
