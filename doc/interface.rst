Interface
=========

muntin-h2dp has four groups of ports: the receive PHY on the west edge, the
transmit PHY on the east edge, the management controller on the north edge,
and clocks, resets and scan on the south edge. The receive PHY ports run on
``clk_rx``. Everything else runs on ``clk_link``. The two clocks are
asynchronous to each other. The management controller configures the block
and reads its status through packets on a pair of 32-bit valid/ready
streams.

Clocks
------

============ ========================= ======================================
Clock        Frequency                 Notes
============ ========================= ======================================
``clk_link`` 135 MHz (7.407 ns)        From the chip PLL. In scan shift
                                       25 MHz.
``clk_rx``   3.125 MHz to 75 MHz       TMDS character rate divided by 8
                                       (25 to 600 Mcsc). 75 MHz (13.333 ns)
                                       is the timing target. In scan shift
                                       25 MHz.
============ ========================= ======================================

A ``clk_rx`` that stops is detected on the link side after 64 link clocks
without a change of the receive cycle counter, and is reported as
``RX_STOPPED``. After a reset the limit is 512 link clocks until the counter
first changes, because the receive side may take up to five ``clk_rx``
cycles (216 link clocks at 3.125 MHz) to start it. A ``clk_rx`` that does not
run after a reset therefore sets ``RX_STOPPED`` about 515 link clocks after the
release.

Ports
-----

Input ports are sampled at the rising edge of their clock. Output ports
change after the rising edge of their clock and come directly from flops.
The budgets are counted from the mean clock arrival at the port registers.

West edge, receive PHY
~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ========== ==========================================
Port         Dir   Width Clock      Meaning
============ ===== ===== ========== ==========================================
``clk_rx``   in    1                Receive character clock, 8 characters per
                                    channel per cycle.
``rx_ch0``   in    80    clk_rx     TMDS channel 0 (blue, HSYNC, VSYNC).
                                    Character k is bits [10k+9:10k] and
                                    arrives before character k+1. Bit 10k is
                                    the first bit on the wire (q_out[0] of the
                                    HDMI specification). No character
                                    alignment is assumed.
``rx_ch1``   in    80    clk_rx     TMDS channel 1 (green), same format.
``rx_ch2``   in    80    clk_rx     TMDS channel 2 (red), same format.
============ ===== ===== ========== ==========================================

The west inputs arrive up to 5.3 ns after ``clk_rx``. There is no
handshake. Data is ignored while the receive side is in reset.

East edge, transmit PHY
~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ========== ==========================================
Port         Dir   Width Clock      Meaning
============ ===== ===== ========== ==========================================
``tx_lane0`` out   40    clk_link   DisplayPort lane 0, four 8b/10b symbols.
                                    Symbol s is bits [10s+9:10s] and is sent
                                    before symbol s+1. Bit 10s is the encoded
                                    bit a (first on the wire).
``tx_lane1`` out   40    clk_link   Lane 1, same format.
``tx_lane2`` out   40    clk_link   Lane 2, same format.
``tx_lane3`` out   40    clk_link   Lane 3, same format.
============ ===== ===== ========== ==========================================

The east outputs must be captured by the PHY 3.3 ns before the next
``clk_link`` edge. While either reset is low the lanes do not carry a valid
symbol stream. After the resets the stream starts with the idle pattern (BS
with NoVideoStream set in VB-ID), and it returns to that pattern while the
source changes format (see Format changes).

North edge, management controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ========== =====================================
Port              Dir   Width Clock      Meaning
================= ===== ===== ========== =====================================
``cfg_req_valid`` in    1     clk_link   A request word is offered.
``cfg_req_ready`` out   1     clk_link   The port takes the offered word at
                                         this edge. Low in reset.
``cfg_req_data``  in    32    clk_link   Request word.
``cfg_req_first`` in    1     clk_link   The word is a packet header.
``cfg_req_last``  in    1     clk_link   The word is the last of its packet.
``cfg_rsp_valid`` out   1     clk_link   A response word is offered.
``cfg_rsp_ready`` in    1     clk_link   The controller takes the offered
                                         word at this edge.
``cfg_rsp_data``  out   32    clk_link   Response word.
``cfg_rsp_first`` out   1     clk_link   The word is a response header.
``cfg_rsp_last``  out   1     clk_link   The word is the last of its
                                         response.
``cfg_irq``       out   1     clk_link   Level, high while any enabled bit
                                         of ``EVENT`` is set.
================= ===== ===== ========== =====================================

Both streams use the usual valid/ready rule. A word is transferred at a
rising edge where valid and ready are both high. Once valid is raised, the
word and its flags are held until they are transferred. Ready may rise and
fall at any time, and the port never waits for valid before raising
``cfg_req_ready``. The controller may hold ``cfg_rsp_ready`` low for any
number of cycles. The north ports have a budget of 4.0 ns outside the block
in each direction.

South edge, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========== ========================================
Port           Dir   Width Clock      Meaning
============== ===== ===== ========== ========================================
``clk_link``   in    1                Link clock, enters at the west end.
``rst_link_n`` in    1     async      Link reset, active low.
``rst_rx_n``   in    1     async      Receive reset, active low. Must be low
                                      while the receive PHY is unlocked.
``scan_en``    in    1     async      Scan shift enable, 0 in function.
``test_mode``  in    1     async      Test mode, 0 in function. Bypasses
                                      reset synchronizers and clock gates
                                      and holds both SRAM ports idle.
``scan_in``    in    8     clk_*      Scan chain inputs.
``scan_out``   out   8     clk_*      Scan chain outputs (tied low until
                                      scan insertion).
============== ===== ===== ========== ========================================

Parameters
----------

================ ====================== ==========================================
Parameter        Range                  Effect
================ ====================== ==========================================
``DESKEW_DEPTH`` 2 to 6, default 2      The channels may differ by up to
                                        8 x (``DESKEW_DEPTH`` - 1) characters.
================ ====================== ==========================================

Configuration packets
---------------------

The controller writes and reads 32-bit registers with packets on the request
stream. A packet is a header word (``cfg_req_first`` high) followed by its
data words, and ``cfg_req_last`` is high on its final word. A header that is
also the last word is a packet of one word. Every packet is answered with
exactly one response on the response stream, in the order of the requests.
A response is a header word (``cfg_rsp_first`` high), followed by data words
only for a successful read, with ``cfg_rsp_last`` on its final word.

Request header
~~~~~~~~~~~~~~

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
31:28   opcode    1 write, 2 read. Any other value is a bad opcode.
27:24   reserved  Ignored, send 0.
23:16   tag       Any value. Returned in the response header.
15:8    count     Number of registers, 1 to 255. 0 is a length error.
7:0     address   Word address of the first register. Register i of the
                  packet is at address + i.
======= ========= ============================================================

A write packet is the header and exactly ``count`` data words, the value for
address + i in data word i. A read packet is the header alone, with
``cfg_req_last`` set on it.

Response header
~~~~~~~~~~~~~~~

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
31:28   opcode    Opcode of the request, as received.
27:24   status    See below.
23:16   tag       Tag of the request.
15:8    count     Number of data words that follow: the request's count for
                  a successful read, otherwise 0.
7:0     address   Address of the request.
======= ========= ============================================================

A write is answered by the header alone (first and last both high). A
successful read is answered by the header and ``count`` data words, the
value of address + i in data word i, with last on the final data word.

Status codes
~~~~~~~~~~~~

====== =============== =======================================================
Code   Name            Meaning
====== =============== =======================================================
0      ``OK``          Every register of the packet was written or read.
1      ``BAD_OPCODE``  The opcode is neither write nor read. Nothing is done.
2      ``BAD_ADDRESS`` address + count is larger than 22 (0x16), the number
                       of registers. Nothing is written or read.
3      ``LENGTH``      count is 0, or the packet framing does not match the
                       opcode and count (see below).
4      ``READ_ONLY``   A write packet included a read-only register. Those
                       words were not written, every other word was.
====== =============== =======================================================

Each packet reports the first error found. The header checks come first, in
the order of the table (opcode, count 0, address range), and then the errors
of the data words in the order they arrive. For example, a write of 3 words
to address 0x02 finds ``STATUS`` (0x03) read-only and reports
``READ_ONLY``. ``CONTROL`` and ``EVENT`` have been written.

Framing errors
~~~~~~~~~~~~~~

The port does not buffer a write packet. Each data word is written as it
arrives, so a write that turns out to be malformed keeps the words already
written.

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
Write header with last (no data)            Nothing written, ``LENGTH``.
Write with last on its k-th data word,      Those k words written,
k < count                                   ``LENGTH``.
Write with more than count data words       count words written, the rest
                                            dropped up to the word with
                                            last, ``LENGTH``.
Read header without last                    Nothing read. Words dropped up to
                                            the word with last, ``LENGTH``
                                            with no data words.
Header with a bad opcode, count 0 or bad    Words dropped up to the word with
address, and without last                   last, then that error.
Word with first before the packet's last    The open packet ends here and is
                                            answered with its first error, or
                                            ``LENGTH`` if it had none. The
                                            word is then taken as a new
                                            header.
Word without first outside a packet         Dropped and reported as
                                            ``FRAMING`` in ``EVENT``.
                                            No response.
=========================================== ==================================

The response to a packet is offered only after its last word (or the first
word of the next packet) has been taken, and, for a write, after every write
of the packet has taken effect. A packet that ends without ever seeing last
or a next header stays open, and its response is not sent.

Back-to-back packets are allowed with no idle cycle between them. The port
finishes each packet, including the data words of a read response, before it
takes the first word of the next packet from its request buffer. The request
buffer holds two words, so the controller may see ``cfg_req_ready`` low while
a long read response is being sent.

Registers
---------

Registers are 32 bits at word addresses 0x00 to 0x15. Bits not listed read 0
and ignore writes.

============ ================================================================
Access       Meaning
============ ================================================================
RO           Read only. A write is refused with ``READ_ONLY``.
RW           Read and write.
W1C          Set by hardware, cleared by writing 1. Writing 0 has no effect.
W1P          Writing 1 gives a one-cycle pulse. Reads 0.
============ ================================================================

Register map
~~~~~~~~~~~~

======= ===================== ====== ============= ============================
Address Name                  Access Reset         Contents
======= ===================== ====== ============= ============================
0x00    ``ID``                RO     0x4832_4450   "H2DP" in ASCII
0x01    ``VERSION``           RO     0x0000_0100   Major 1 in [15:8], minor 0
                                                   in [7:0]
0x02    ``CONTROL``           RW     0x0000_1000   Link control, see below
0x03    ``STATUS``            RO     inputs        Levels, see below
0x04    ``EVENT``             W1C    0x0000_0001   Sticky events, see below
0x05    ``IRQ_ENABLE``        RW     0x0000_0001   [8:0] Bit i enables ``EVENT``
                                                   bit i onto ``cfg_irq``
0x06    ``H_SIZE``            RO     0             [15:0] Htotal,
                                                   [31:16] Hactive
0x07    ``H_SYNC``            RO     0             [15:0] Hstart, [31:16] HSW
0x08    ``V_SIZE``            RO     0             [15:0] Vtotal,
                                                   [31:16] Vactive
0x09    ``V_SYNC``            RO     0             [15:0] Vstart, [31:16] VSW
0x0A    ``SYNC_POLARITY``     RO     0             [0] HSP, [1] VSP
                                                   (1 = active low)
0x0B    ``MVID``              RO     0             [23:0] Mvid
0x0C    ``MAUD``              RO     0             [23:0] Maud
0x0D    ``ACR_N``             RO     0             [19:0] N
0x0E    ``ACR_CTS``           RO     0             [19:0] CTS
0x0F    ``TU_FILL``           RO     0             [6:0] valid symbols in the
                                                   next transfer unit
0x10    ``BCH_CORRECTED``     RO     0             [15:0] packets with a
                                                   corrected BCH error
0x11    ``BCH_UNCORRECTABLE`` RO     0             [15:0] packets dropped as
                                                   uncorrectable
0x12    ``OVERFLOW_WORDS``    RO     0             [15:0] video words and
                                                   line starts dropped at a
                                                   full video FIFO,
                                                   saturating
0x13    ``UNDERFLOWS``        RO     0             [15:0] lines aborted for
                                                   lack of data
0x14    ``FLUSHES``           RO     0             [15:0] completed flushes,
                                                   saturating
0x15    ``PACKETS_DROPPED``   RO     0             [15:0] audio sample packets
                                                   and InfoFrames lost for
                                                   lack of room, saturating
======= ===================== ====== ============= ============================

Registers 0x06 to 0x0E, 0x10 to 0x12 and 0x15 are measured in the receive
domain and reach the register file through handshake crossings. Each is
updated as a whole, so a read never returns half of an old and half of a new
value. The timing values are those of the last completely measured frame,
valid when ``STATUS.TIMING_VALID`` is set. ``ACR_N`` and ``ACR_CTS`` hold the
N and CTS of the last ACR packet received, and Maud is derived from them. When
ACR packets with different values arrive a few receive clocks apart, as in one
data island, the registers and Maud may show an earlier packet's values for a
few link clocks on the way, and they end on those of the last packet.

The counters 0x10 to 0x15 never wrap. Each stops at 0xFFFF and is cleared only
by a reset, never by a read or a write, so the controller works with the
difference between two reads. ``PACKETS_DROPPED`` counts an audio sample
packet or InfoFrame that found the three staging slots of its queue taken, or
that lost a sample group or its entry because the FIFO towards the link was
full, once per packet. Up to five audio packets with four samples (four when
the first arrives in the first three receive clocks after a flush) or four
InfoFrames in a row fit, while an HDMI data island can carry up to 18
packets. Packets that arrive during a flush are ignored and not counted. The
count lives in the receive domain, so ``rst_rx_n`` clears it and a
``rst_link_n`` alone does not: after a link reset the register reads 0 until
the receive side has sent the kept count again, a few clocks later.

``CONTROL`` (0x02)
~~~~~~~~~~~~~~~~~~

====== ==================== ====== ===== =====================================
Bits   Field                Access Reset Meaning
====== ==================== ====== ===== =====================================
0      ``ENABLE``           RW     0     Send video. When 0 the link sends
                                         the idle pattern.
2:1    ``TRAINING``         RW     0     0 video, 1 TPS1, 2 TPS2, 3 reserved.
                                         Leaving 0 starts a flush.
3      ``DP_SCRAMBLE_OFF``  RW     0     1 turns off the DisplayPort
                                         scrambler.
4      ``HDMI_DESCRAMBLE``  RW     0     1 turns on HDMI 2.0 descrambling
                                         (needed above 340 Mcsc).
5      ``FLUSH``            W1P    0     Writing 1 starts a flush of the
                                         FIFOs.
15:8   ``THRESHOLD``        RW     16    Video FIFO words of a line that must
                                         be present before the line is
                                         started on the link. The
                                         horizontal blanking must also last
                                         at least 16 link clocks plus 7
                                         characters (79 characters at 75
                                         MHz).
====== ==================== ====== ===== =====================================

The descrambling that ``HDMI_DESCRAMBLE`` turns on follows the HDMI
Specification 2.0b, section 6.1.2. Every character of every channel is
scrambled, video, island, guard band and control characters alike, except the 8
characters of the unscrambled control period (UCP) that the source sends once per
field. The receiver takes as the UCP 8 characters in a row with control tokens on
all channels, one token throughout on channel 0 and CTL 00 on channels 1 and 2,
and loads the seeds for the character after them. HSYNC and VSYNC must not
change within the UCP, so the HSYNC pulse that starts with VSYNC must last at
least 8 characters. The full text of the section is not available to the
project, so where public summaries of it are silent (how each kind of character
is scrambled, where the UCP lies and how it is found) the rule is the project's
reading, given in the design plan (rx_descramble, Scrambling). After a receive
reset or a loss of alignment or deskew, the stream is decoded again from the
next UCP, up to one field later.

``HDMI_DESCRAMBLE`` is taken into the receive domain through a two-flop
synchronizer, so it takes effect 2 to 3 receive clocks after the write. A
change of ``HDMI_DESCRAMBLE``, or a source that starts or stops scrambling, can
garble the stream until the next UCP. The other fields take effect at the edge
that ends the register write.

``STATUS`` (0x03)
~~~~~~~~~~~~~~~~~

====== ==================== ============================================
Bits   Field                Meaning
====== ==================== ============================================
0      ``LOCKED``           All three aligners are locked.
1      ``DESKEW_VALID``     The channels are deskewed.
2      ``AVMUTE``           AVMUTE set by the last general control packet.
3      ``TIMING_VALID``     A whole frame has been measured with no change,
                            and no line since has differed from it in
                            Htotal or Hactive.
4      ``MVID_READY``       Mvid comes from a whole window in the present
                            mode.
5      ``RX_STOPPED``       ``clk_rx`` has not run for 64 link clocks, or
                            has not started after a reset (see Clocks).
15:8   ``LINK_STATE``       State of the link packer.
====== ==================== ============================================

Bits 0 to 3 are receive levels passed through two-flop synchronizers. A read
returns the levels at the edge where the read is performed.

``EVENT`` (0x04) and ``IRQ_ENABLE`` (0x05)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of ``EVENT`` is set by a one-cycle event and stays set until it is
cleared by writing 1. ``cfg_irq`` is high when ``EVENT & IRQ_ENABLE`` is
nonzero. It follows the event register one clock later, so it rises in the
second cycle after the event and falls in the second cycle after the
clearing write.

==== ================= ======================================================
Bit  Field             Set by
==== ================= ======================================================
0    ``LINK_RESET``    The link reset (reset value 1, enabled at reset).
1    ``TIMING_CHANGE`` A measured frame differs from the previous one.
2    ``ALIGN_LOST``    An aligner lost lock, or a channel slipped against
                       the others by whole characters while deskewed.
3    ``DESKEW_FAIL``   The channel skew was too large to correct.
4    ``OVERFLOW``      A word or line start was dropped at the full video
                       FIFO.
5    ``UNDERFLOW``     A line was aborted for lack of video data.
6    ``RATE_CHANGE``   A new Mvid window differs by more than 16, or an
                       eighth of one by more than Mvid/16 + 128 (see
                       Format changes).
7    ``RX_STOPPED``    ``STATUS.RX_STOPPED`` rose.
8    ``FRAMING``       The port dropped a request word outside a packet.
==== ================= ======================================================

Because ``LINK_RESET`` and its enable are both 1 after reset, ``cfg_irq``
rises at the first clock edge after ``rst_link_n`` has been released
through its synchronizer and release flop. This tells the controller that every register is back at its
reset value and that any response in flight was lost. Writing 0x0000_0001 to
``EVENT`` clears it.

Flushes
-------

A flush empties the three FIFOs between the domains without a reset. It is
started by ``CONTROL.FLUSH``, by ``TRAINING`` leaving 0, and by an underflow,
an overflow, an alignment loss, or ``clk_rx`` stopping. The link asks the
receive side to clear its write pointers and waits for the acknowledge. It
then holds its read side cleared, releases the request, and keeps the read
side cleared until the acknowledge has fallen. Each side starts again only
when it sees the other side's pointer at zero. The receive side writes again
from the fourth receive clock edge after the request has fallen there. Video
starts at the first frame start from that edge on. Audio and InfoFrames start
with the first sample group or packet that arrives after the request has
fallen, which waits in the staging slots until writing starts. A cause that
arrives during a flush is kept and starts one more flush when the current one
ends. ``FLUSHES`` counts completed flushes. A flush started while ``clk_rx``
is stopped completes when the clock runs again.

While the packer is not ready for video (``ENABLE`` is 0, a training pattern
is selected, Mvid is not yet measured, or a line was aborted), the request is
held, so the receive side writes nothing and no overflow is counted. The
held flush counts once when the packer is ready again, and video starts at
the next frame start after that. A cause that arrives while the flush is held
starts no further flush.

Format changes
--------------

While video runs, the receive side holds every line against the Htotal and
Hactive in use, and the link side holds every eighth of an Mvid window (1,024
link clocks) against Mvid. A line that differs drops ``STATUS.TIMING_VALID``
at once. An eighth whose count of ``clk_rx`` cycles, times 64, is more than
Mvid/16 + 128 away from Mvid pulses ``RATE_CHANGE`` and drops
``STATUS.MVID_READY``. Either one stops video as a DisplayPort source does
during a mode change. The line in progress on the link is finished, or cut
short by the flush that follows, and from then on the lanes carry the idle
pattern: a BS group every 2,048 link clocks with VB-ID NoVideoStream and
vertical blanking set (0x09, or 0x19 with AudioMute), Mvid and Maud bytes 0,
and no BE, MSA or pixel data.

Video comes back at the first frame start after ``TIMING_VALID`` and
``MVID_READY`` are both set again. ``TIMING_VALID`` needs a whole frame of the
new format, which loads the new parameters and sets ``EVENT.TIMING_CHANGE``,
and a second one that repeats it. ``MVID_READY`` needs a whole Mvid window
(60.7 us) after the last restart of the measurement, and loading new
parameters restarts it. A frame that starts after the change has been seen
is therefore never sent with the old Mvid, fill or MSA, and the first frame
that the sink gets carries the new values from its first BS group on.

How soon the change is seen depends on what changes:

* A new Htotal or Hactive is seen when the first line of the new format
  ends, about 16 receive clocks after the start of its second line.
* A step of the stream clock larger than Mvid/16 + 256 (about 7% at 4K60 and
  9% at 1080p60) is seen within two eighths of a window, 15.2 us.
* A smaller step of the stream clock is seen at the end of the next whole
  window, or of the one after if the step falls in the last few clocks of a
  window, 121.4 us at most.
* A change that keeps Htotal, Hactive and the stream clock (sync widths or
  polarity, Hstart, vertical timing) is seen only when the first whole frame
  of the new format ends, and that frame is sent with the old MSA.

A source that changes format at a frame start sends its vertical sync and
back porch before the first active line, so in the first three cases the
change is seen before any pixel of the new format as long as those lines last
longer than the times above.

For example, a source that goes from 1080p60 to 1080p50 keeps the 148.5 MHz
pixel clock and changes Htotal from 2,200 to 2,640. The link sends
NoVideoStream from about 18 us after the 1080p50 frame starts, and video
returns at the first frame start after two whole 1080p50 frames, on the new
parameters.

Resets
------

Both resets assert asynchronously. In each clock that a reset reaches, it
releases through a two-flop reset synchronizer followed by a release flop, so
the logic leaves reset at the third edge of that clock after the reset input
rises. Each reset reaches both domains: ``rst_link_n`` resets the link domain
and, together with ``rst_rx_n``, the FIFOs and crossings on both sides.

================ ==================================== =========================
Reset            Clears                               Keeps
================ ==================================== =========================
``rst_link_n``   Configuration port and registers     Receive alignment,
                 (to their reset values), link        deskew, decode, timing
                 datapath, both sides of the FIFOs    measurement and packet
                 and of every crossing, the audio     decode
                 and InfoFrame staging ahead of the
                 FIFOs
``rst_rx_n``     Receive datapath, both sides of the  Configuration port and
                 FIFOs and of every crossing, link    registers
                 rate, flush, steering and packer
================ ==================================== =========================

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 4 cycles of each clock that it
clears, and since both resets clear both domains, for 4 cycles of the
slower clock. This covers the three flops between the reset input and the
logic in that domain (two synchronizer stages and the release flop) plus one
cycle because the assertion can fall just after an edge.

============== ================ ================= ============================
Reset          clk_link cycles  clk_rx cycles     Minimum low time
============== ================ ================= ============================
``rst_link_n`` 4 (29.6 ns)      4                 1,280 ns at the slowest
                                                  ``clk_rx`` (3.125 MHz),
                                                  53.3 ns at 75 MHz
``rst_rx_n``   4 (29.6 ns)      4                 1,280 ns at the slowest
                                                  ``clk_rx``, 53.3 ns at
                                                  75 MHz
============== ================ ================= ============================

If ``clk_rx`` is stopped, the receive side stays in reset until the clock has
run for 3 cycles after the release. In ``test_mode`` the synchronizers are
bypassed and a reset acts while it is low.

What the controller sees
~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_link_n`` is low, ``cfg_req_ready``, ``cfg_rsp_valid`` and
``cfg_irq`` are low, and no word is taken. ``cfg_req_ready`` and
``cfg_irq`` rise at the fourth ``clk_link`` edge after ``rst_link_n`` rises,
the first edge after the internal link reset is released. A word offered in the first cycle with
``cfg_req_ready`` high is taken. The
request and response buffers are emptied by the reset. A response that was
partly sent is never completed, so the controller sees the next
``cfg_rsp_first`` before the ``cfg_rsp_last`` it expected, and should
discard the partial response. After the reset the port drops request words
until one with ``cfg_req_first``, so a packet cut by the reset is never
executed in part after it, and every dropped word sets ``EVENT.FRAMING``.
A write packet cut by the reset may have been partly executed. Its words
taken up to 4 cycles before the reset may or may not have been written,
which does not matter because every register returns to its reset value.
``EVENT.LINK_RESET`` is set.

A reset of ``rst_rx_n`` alone leaves the configuration port working. Register
writes never wait for the receive domain, so they complete at full speed even
with ``clk_rx`` stopped or in reset. While ``rst_rx_n`` is low the controller
reads:

* ``STATUS`` bits 0 to 5 and ``LINK_STATE`` as 0,
* the measured timing, ACR, BCH, overflow and drop registers (0x06 to 0x0E,
  0x10 to 0x12, 0x15) as 0 until the receive side measures and sends them
  again,
* ``MVID``, ``MAUD``, ``TU_FILL``, ``UNDERFLOWS`` and ``FLUSHES`` as 0,
  because the link rate, flush and packer units are held in reset too.

``CONTROL``, ``IRQ_ENABLE`` and ``EVENT`` keep their values, and no event is
set by the reset itself. Events that follow from the new start (a timing
change when the first frame is measured) are set as they happen.

The first Mvid window starts when the link side first sees the receive cycle
counter move, which is up to five ``clk_rx`` cycles after the release of the
resets. ``MVID`` and ``STATUS.MVID_READY`` are therefore set at most 8,215
link clocks plus five ``clk_rx`` cycles after the release, which is 8,224 link
clocks (60.9 us) at 75 MHz and 8,431 link clocks (62.4 us) at 3.125 MHz.

Where requests meet
-------------------

================================= ============================================
Case                              Outcome
================================= ============================================
Hardware sets an ``EVENT`` bit in The bit is set. The hardware set wins, so
the cycle of a write of 1 to it   an event is never lost.
Read and write of one register    Performed in packet order, one access per
                                  clock. A read in a packet after the write
                                  returns the written value.
Register read in the cycle that   The read returns the value before the
hardware updates it               update.
Two packets back to back          Executed one after the other. The second
                                  packet's first access follows the first
                                  packet's last access, and its response
                                  follows the first response.
``rst_link_n`` in mid-packet      See above. No word after the reset is
                                  executed until a header arrives.
``CONTROL.FLUSH`` during a flush  Kept and served by one more flush.
``CONTROL.FLUSH`` while the       Covered by the held flush, no further
packer is not ready for video     flush.
Two flush causes in one cycle     One flush.
Video FIFO write and read         The two SRAM ports never address the same
                                  word in overlapping cycles. A word is read
                                  only after its write pointer has been
                                  published one ``clk_rx`` edge after the
                                  SRAM write and passed two ``clk_link``
                                  flops. A word is rewritten only after the
                                  read pointer past it has been published one
                                  ``clk_link`` edge after the SRAM read and
                                  passed two ``clk_rx`` flops. The same holds
                                  for the audio and SDP FIFOs.
``test_mode`` high                Both SRAM ports are idle.
================================= ============================================
