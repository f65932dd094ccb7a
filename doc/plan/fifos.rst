FIFOs between the domains
=========================

Three FIFOs carry data from the receive domain to the link domain:
``video_fifo`` for pixel words and two ``word_fifo`` instances for audio
samples and secondary data packets. The SRAMs are the only data path between
the clocks. Each side keeps a binary pointer of 9 bits (8 address bits and a
wrap bit) and publishes it as a Gray code that the other side takes through
one ``sync_bit`` per bit. The write side runs on ``clk_rx`` with
``rx_any_rst_n``, the read side on ``clk_link`` with ``link_any_rst_n``, so a
reset of either domain empties both sides.

Write side
----------

An accepted word is loaded into write registers placed next to each SRAM
(data, address and enable, one set per SRAM), and the SRAM takes it at the
next ``clk_rx`` edge. The pointer is published one edge after that:

============ ===================================================
Edge         Event
============ ===================================================
n            Word accepted, write registers loaded, pointer + 1
n + 1        SRAM write
n + 2        Published Gray pointer includes the word
============ ===================================================

The reader then needs two ``clk_link`` edges through the synchronizer and one
more for the Gray to binary register before the word counts in
``rd_count``. With 75 MHz and 135 MHz the shortest time from an SRAM write to
the read of that word was 36.1 ns in the unit test.

The writer compares its own pointer with the synchronized read pointer. The
FIFO is full at 256 words. A word that finds it full is dropped. In
``video_fifo`` this pulses ``wr_overflow`` and counts in ``overflow_count``,
which saturates at 0xFFFF and is cleared only by reset. In ``word_fifo`` the
writer is expected to check ``wr_free`` first. ``wr_free`` counts the writes
accepted at earlier edges, so a write in the same cycle is not yet
subtracted. It reads 0 while ``wr_clear`` is high and until the FIFO writes
again after a clear. ``wr_open`` is low for that time and high otherwise, so
the writer can tell a FIFO that is closed from one that is full.

Read side
---------

``rd_en`` reads the word at the read pointer and advances the pointer. The
SRAM enable and address come straight from flops, because the macro needs
about 2.5 ns of setup on them, so the FIFO does not check for empty. The
reader must give ``rd_en`` only while ``rd_count`` is nonzero, and never in
the cycle of ``rd_load`` or while ``rd_clear`` is high (the last is ignored
anyway). ``link_steer`` reads that way. The SRAM read happens at the edge
that samples ``rd_en``, and the data is captured at the next edge by flops at
the SRAM outputs with no logic between them. ``rd_valid`` comes with the
captured word.

============ =========================================================
Cycle        Event
============ =========================================================
t            ``rd_en`` high, ``rd_count`` not 0
t + 1        SRAM output settles (5.5 ns at the slow corner)
t + 2        ``rd_data`` and ``rd_valid``
============ =========================================================

``rd_count`` is the number of published words not yet read. It never
exceeds 256. The capture flops are gated in groups of eight, each with its
own ``clock_gate`` beside the group.

The read pointer is published one ``clk_link`` edge after the read. A word
can therefore be rewritten only after its read has finished. The shortest
time from a read to a write of the same word in the unit test was 84.6 ns.

Line starts
-----------

``video_fifo`` also carries a line-start FIFO of eight entries in flops, with
one entry for every line of the source, blank lines included. The receive
side marks each line with ``wr_line_start``. For an active line it comes with
the line's first word, and the entry holds that word's pointer. For a line
without video, ``wr_line_blank`` comes with ``wr_line_start`` and no word, and
the entry holds the write pointer at that time, which is where the next word
will go. ``wr_frame_start`` marks the first active line of a frame and
``wr_line_last`` the last one.

======== =====================================================
Bits     Entry field
======== =====================================================
8:0      Pointer
9        Frame, the first active line of a frame
10       Last, the last active line of a frame
11       Blank, a line without video
======== =====================================================

The 4-bit entry pointer is published as a Gray code together with the data
pointer, at the same edge, so an entry never appears before its first word
has been written. ``ls_valid`` shows that an entry is waiting, and
``ls_frame``, ``ls_last`` and ``ls_blank`` are the fields of the head entry.
``rd_load`` pops the head entry, active or blank, and loads its pointer into
the read pointer. The next ``rd_en`` then reads the line's first word.

A load never moves the read pointer backwards, because the words behind it
may already have been overwritten. If the entry's pointer lies behind the
read pointer (the reader has read past the end of the previous line), the
entry is popped and the pointer stays. A load that moves the pointer forwards
would make the published read pointer jump by more than one Gray bit, so it
is published through a counter that steps by one word per clock towards the
pointer of completed reads.

Entries that find the line-start FIFO full are dropped. An active line's
first word is dropped with its entry, the other words of that line are
written, and the next ``rd_load`` skips them. Each dropped word or dropped
blank entry pulses ``wr_overflow`` and counts once in ``overflow_count``.
Normally the link pops every entry within a line time, so eight entries
leave a wide margin.

Clear and restart
-----------------

A flush clears both sides without a reset (see the link flush unit).
``wr_clear`` and ``rd_clear`` are levels. While ``wr_clear`` is high the
writer takes nothing and holds its pointers at 0, and the published pointers
are cleared at the first edge. While ``rd_clear`` is high the reader holds
its pointers at 0, drops a read in flight (no ``rd_valid`` follows it), and
shows ``rd_count`` 0 and ``ls_valid`` 0. ``rd_clear`` rises after the
acknowledge of ``wr_clear`` and falls after the acknowledge has fallen, so the
two clears overlap.

After ``rd_clear`` falls, the reader keeps ``rd_count`` and ``ls_valid`` at 0
until its synchronized copies of the write pointers read zero. After
``wr_clear`` falls, the writer waits for its synchronized copies of the read
pointers to read zero, and ``video_fifo`` also waits for the next word with
``wr_frame_start``. Words and blank entries before it are dropped without
being counted. ``word_fifo`` restarts as soon as the read pointer has
arrived and raises ``wr_open``. With the timing below, ``word_fifo`` raises
``wr_open`` at the fourth ``clk_rx`` edge after ``wr_clear`` falls, and
``video_fifo`` can take a frame start at that same edge.

A copy can still show a pointer from before the clear for a few edges, and a
stale zero is the dangerous case. If the reader had just moved off 0 before
the clear, the writer would restart on the old zero, then see the old nonzero
pointer and take it as a full FIFO. The numbers below assume that a crossing
bit may arrive up to one ``clk_link`` period (7.4 ns, the ``set_max_delay``
of the crossings) late and that a synchronizer may resolve a change at the
following edge.

* Writer. The reader clears its published pointers one ``clk_link`` edge
  after ``fifo_clear`` rises, which is no later than the edge where
  ``flush_req`` falls plus one. ``wr_clear`` falls two ``clk_rx`` edges after
  ``flush_req`` falls at the earliest. The zero reaches the synchronizer at
  most 14.8 ns after ``flush_req`` falls, which at 75 MHz can be just after
  the second ``clk_rx`` edge (13.3 ns). It is safely taken at the third edge,
  and the binary copy has it two edges later. The writer therefore ignores
  its copies for three ``clk_rx`` edges after ``wr_clear`` falls.
* Reader. ``wr_clear`` lasts at least two ``clk_rx`` edges. The writer's zero
  leaves at the first of them and arrives at most 7.4 ns later, so it is
  stable at least 5.9 ns before the first ``clk_link`` edge that can see the
  acknowledge fall. The reader's copy has therefore reached zero by the time
  ``rd_clear`` falls, and no extra wait is needed. The zero also never
  reaches the reader before ``rd_clear`` is high. In the worst case both
  arrive at the same edge, where ``rd_clear`` already masks ``rd_count``.

Both arguments need the ``clk_rx`` period to exceed the crossing skew
(7.4 ns) and the ``clk_link`` period, which holds over the product range of
3.125 to 75 MHz with 5.9 ns to spare.

Ports
-----

``video_fifo``:

================== ===== ====== ==========================================
Port               Dir   Width  Meaning
================== ===== ====== ==========================================
``wr_data``        in    192    Eight pixels, pixel k at [24k+23:24k]
``wr_valid``       in    1      Word offered
``wr_line_start``  in    1      Line start, with the first word or alone
``wr_frame_start`` in    1      First word of a frame
``wr_line_last``   in    1      First word of the last active line
``wr_line_blank``  in    1      With ``wr_line_start``, a line without
                                video (no word)
``wr_clear``       in    1      Level, flush in progress
``wr_overflow``    out   1      Pulse per dropped word or entry, one
                                cycle later
``overflow_count`` out   16     Dropped words and entries, saturating
``rd_clear``       in    1      Level, hold the read side empty
``rd_load``        in    1      Pop the head entry, load its pointer
``rd_en``          in    1      Read one word
``rd_data``        out   192    Word, two cycles after ``rd_en``
``rd_valid``       out   1      ``rd_data`` is a new word
``rd_count``       out   9      Words available, 0 to 256
``ls_valid``       out   1      A line-start entry is available
``ls_frame``       out   1      The head entry starts a frame
``ls_last``        out   1      The head entry is the last active line
``ls_blank``       out   1      The head entry is a blank line
================== ===== ====== ==========================================

``word_fifo`` has the same clocks, resets, clears, ``rd_en``, ``rd_data``
(32 bits), ``rd_valid`` and ``rd_count``, with ``wr_en``, ``wr_data``
(32 bits), ``wr_free`` (9 bits) and ``wr_open`` (1 bit) on the write side.

Size
----

Synthesized with Yosys and mapped to the slow-corner library, with the SRAMs
and clock gates kept as cells:

============== ====== =========== ===== ===========================
Unit           Flops  Clock gates SRAMs All cells (incl. gates, SRAMs)
============== ====== =========== ===== ===========================
``video_fifo`` 718    39          6     1,231
``word_fifo``  188    5           1     450
============== ====== =========== ===== ===========================

Most flops of ``video_fifo`` are the 192 write data registers, the 192
capture registers and the 96 flops of the line-start entries. The pointer
synchronizers take 36 flops in each FIFO, and those of the line-start
pointers 16 more in ``video_fifo``.

Unit test
---------

The unit tests run the FIFOs with ``link_flush`` and the two flush
synchronizers of the top level in front and use the SRAM model of the PDK.
``clk_link`` is 135 MHz and ``clk_rx`` is drawn from 3.125 to 75 MHz with a
random phase. In most runs ``sync_bit`` is replaced by a model that delays
each crossing bit by 0 to 7.4 ns and lets a change within 0.5 ns of an edge
be taken one edge late. The writer sends frames of active and blank lines.
The reader pops every entry and reads the lines, sometimes leaving a line
early or reading past its end.

The tests check every word in order against a scoreboard, the entry flags,
``rd_valid`` two cycles after each read, that ``rd_count`` never runs ahead
of the written words, exactly 256 words and exactly 8 entries taken when the
reader stops, the overflow count and its saturation, and that the two SRAM
ports never access one word within a ``clk_rx`` period. Around flushes they
check that ``rd_clear`` is the acknowledge one cycle later, that the read
side is held at 0 while it is high, that the writer never sees more than a
full FIFO once it writes, that a frame start three edges after ``wr_clear``
falls is taken, and that a long hold with the writer running counts no
overflow. A flush or a reset is placed in every ``clk_link`` cycle of the
handshake after a restart, when both pointers are near 0.
