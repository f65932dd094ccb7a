Verification
============

The top-level testbench ``tb/h2dp_tb.sv`` drives ``h2dp_top`` at its ports and judges it at its ports. It
builds the HDMI character stream itself (TMDS video coding with running disparity, control tokens,
preambles, guard bands, data islands with TERC4 and BCH parity, HDMI scrambling), serializes each channel
at its own bit phase and skew, and decodes the four DisplayPort lanes (8b/10b with a disparity check,
descrambling, K codes). Every pixel is compared in order with what was sent. The MSA, the SDPs with their
RS parity, VB-ID on every BS group, the SR spacing and the data symbols of every TU are checked as well.

The reference model ``model/h2dp_model.py`` writes two files into ``tb/vectors/``. ``model_check.hex``
holds reference values that the bench checks its own coding functions against at time 0, and
``cases.hex`` holds the cases of ``tests/cases/h2dp_cases.json``: the formats and N/CTS pairs with their
Mvid and Maud ranges, the format switches with the bound on how late the design may see each one, and
the island rows of the staging check with the packets that the staging buffers drop. Run
``python3 model/h2dp_model.py vectors`` after editing the cases, and ``summary`` to print what it derives.

Running the bench
-----------------

The runs are the ``plusargs`` entries of the bench section in ``design.json``. The judge builds the bench
with Verilator and runs each entry once:

.. code-block:: sh

   signoff run signoff/h2dp.toml --only design,bench --out build/bench/signoff -j 4

``build/bench/build.sh`` builds the same bench locally into ``build/bench/sim/obj``. A run passes when its
last line is ``BENCH PASS``. A watchdog ends every run with ``BENCH FAIL`` after 5 ms of simulated time,
to which the dithering step of ``test=maud_cts`` adds 6 ms.
Useful plusargs are ``+seed=N``, ``+sweep=N`` (reset offsets in the resets run, 2 by default),
``+rx_ns=T`` (forces the ``clk_rx`` period) and ``+random_start``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Content
     - Review cases
   * - ``test=workload``
     - 4K60 24 bpp with full horizontal and short vertical timing, audio, ACR, InfoFrames and GCP. Four
       frames are measured and ``FIGURE pixels_per_rx_clock`` is printed. In each measured frame the
       threshold changes between 16 and 48 words during the next-to-last active line, so the last
       active line's group moves by about 58 link clocks against its source line and the blank lines
       after it must move with it. The power check runs it again with ``+rx_ns=13.333``.
     - C2, throughput, power activity, blank-line offset
   * - ``test=resets``
     - Link reset alone in mid-line with a read header held valid through it, then minimum-length link
       and receive resets at 0 and 3 link clocks after an ACR change, and last a receive reset alone in
       mid-audio with register accesses during it. ``H_SIZE`` and ``ACR_N`` are read back after the link
       reset, ``ACR_N`` and ``ACR_CTS`` after each swept reset, and the MSA and TU fill are checked in
       the frames that follow. The source sends no ACR or audio after the last reset, so Maud stays 0,
       and no timestamp SDP may come before the first MSA after it. At least one must follow that MSA.
       ``EVENT`` is cleared before that reset and must read 0 during it, with ``cfg_irq`` low.
     - L3, C4 (in part), timestamp after reset
   * - ``test=config``
     - ``clk_rx`` at 13.333 ns and a random start. Reset values of all 22 registers, error and framing
       cases (a new header in the middle of a write and a write to the read-only ``PACKETS_DROPPED``
       among them), 48 packets with random stalls on both streams, a link reset in each word of a write
       and of a read response, a header held through a link reset, and an EVENT write from four clocks
       before to two clocks after the hardware set. Then the aligners are fed
       token streams in place of the source, with a receive reset before each of 70 steps. Every
       control token at every bit phase on every channel must give ``STATUS.LOCKED``, and runs of 15
       tokens on one channel at every bit phase must not. Last, three steps with a marker every 40
       characters on every channel and one channel 8 characters late (each channel once) must give
       ``LOCKED`` and ``DESKEW_VALID`` within 80 receive clocks.
     - O1, L4, R5, C6, aligner lock rule, deskew quiet period
   * - ``test=islands``
     - Packets at every character offset 0 to 7, single and double BCH errors, 64 null packets with one
       error each (every parity bit of the five BCH blocks and every header data bit). Then the
       staging rows of the cases, each alone in one island: three InfoFrames and four full audio
       packets, twice, then six full audio packets and five InfoFrames. The packets that the model drops
       (the sixth audio packet and the fifth InfoFrame) must not arrive, every other one must, and
       ``PACKETS_DROPPED`` must rise by exactly the model's count of 2. Last, two ACR packets back to
       back in one island, N 9,408 with CTS 990,000 and then N 3,072 with CTS 445,500. The ACR of every
       frame stops just before them and is not sent again in the run. ``ACR_N`` and ``ACR_CTS`` must
       read the second pair 200 link clocks later, and two frames later the last timestamp SDP must
       carry its Maud (994 or 995). ``BCH_CORRECTED`` must rise by exactly 68. Last, after both
       resets, lines of Hactive 1,920 with a back porch of 700 characters at 74.25 MHz carry an
       island of 18 packets each: one-sample audio packets and an InfoFrame in about one of ten,
       never two in a row. ``PACKETS_DROPPED`` must read 0 after a frame of this load. Then
       ``CONTROL.FLUSH`` is written 30 times, 300 to 3,200 link clocks apart, and
       ``PACKETS_DROPPED`` must read 0 each time 100 to 500 link clocks after the write.
       ``FLUSHES`` must rise by exactly 30, and once video is back with the normal content, audio
       and InfoFrame SDPs must arrive and ``PACKETS_DROPPED`` must still read 0.
     - O2, O3, staging limits, drop count, two ACR packets in one island, packets just after a
       flush
   * - ``test=formats``
     - 1080p60 to 1080p30, 1080p30 to 4K60, Maud for three N/CTS pairs at 4K60, 4K60 to 1080p60, and
       1080p60 to 1080p50, which keeps the clock and changes Htotal. Each switch must give NoVideoStream
       within the model's bound, and the frames of the new format must carry its own Mvid, fill and MSA.
       Mvid and Maud are compared with the model ranges.
     - L1, O4, O5, R2, C5
   * - ``test=rates``
     - 1080p59.94 Mvid against the model, a new N/CTS pair, then 720p60 lines (Htotal 1,650). The
       switch to 720p60 is held to the same rules as those of the formats run.
     - R1, R4, C5
   * - ``test=rate_start``
     - No video. Both resets at minimum length with ``clk_rx`` running at 3.125, 6.25, 8.125 and
       10.44 MHz, with ``EVENT`` cleared and only ``RX_STOPPED`` enabled. ``STATUS.RX_STOPPED``, its
       event and ``cfg_irq`` must stay low, and ``MVID_READY`` must rise within the bound of the
       interface specification (Resets) with a single-window Mvid. Then 720p60 (9.28 MHz) at three
       reset phases with ``MVID`` read every 1,000 link clocks for 18,000. The first ``MVID`` must be
       within one window's resolution, ``MVID_READY`` must not fall and ``RATE_CHANGE`` must stay
       clear. Last, ``clk_rx`` stopped through the resets must still give ``RX_STOPPED``. The same run
       then does the steps of ``test=maud_cts``.
     - RX_STOPPED and first Mvid after reset
   * - ``test=maud_cts``
     - Run as the second part of ``test=rate_start``. 4K60 with islands and N 6,144. First the CTS
       dithers between 594,000 and 594,001 for 96 windows of 8,192 link clocks. ``MVID``, ``MAUD`` and
       ``ACR_CTS`` are read once per window, about 1,000 link clocks after its end, and after every
       eleventh read (0.67 ms) the source sends one ACR packet with the other CTS, whose Maud is read
       half a window later. The mean of the 104 ``MAUD`` values must be within 0.02 of the mean of
       4 x N x ``MVID`` / ``ACR_CTS`` over the same reads (bound below). Then CTS goes from 594,000 to
       1,000. For two frames from the change ``MVID`` and ``MAUD`` are read together about every 160
       link clocks, and every ``MAUD`` and every timestamp Maud, in both parts, must be the floor or the
       ceiling of 4 x N x Mvid / CTS for the Mvid read with it or the one before (the BS groups give the
       Mvid of a timestamp).
     - Maud after a new CTS, mean Maud with a dithering CTS
   * - ``test=deskew``
     - Random start. A skew of exactly 8 characters must align. A skew of 9 characters must give
       ``EVENT.DESKEW_FAIL``, no ``STATUS.DESKEW_VALID`` and no video, and 8 characters again, with every
       channel two characters later than at first, must bring video back. Islands start at character 6
       of a word here, so every marker of a channel falls on the same position and the two 8-character
       cases put the latest marker at different positions of the word.
     - deskew tolerance
   * - ``test=slip``
     - 4K60 timing cut to 1,024 active pixels (Htotal 1,584) at 74.25 MHz, with channel 0 two and
       channel 2 five characters late. Ten bits are inserted into channel 0 at a line end, and later ten
       bits are removed from channel 2. After each slip ``STATUS.DESKEW_VALID`` must fall with
       ``LOCKED`` still high and rise again within a frame, ``EVENT.ALIGN_LOST`` and ``cfg_irq`` (bit 2
       enabled) must be set with ``DESKEW_FAIL`` clear, and video must come back with every pixel right.
     - whole-character slip
   * - ``test=fifo``
     - Software flush early in the first line of a frame, which must set no ``EVENT.UNDERFLOW`` and
       leave ``UNDERFLOWS`` unchanged, then 64 more software flushes, each after the last has completed,
       and ``FLUSHES`` must have risen by exactly 65. Overflow with a threshold of 255 words, ``clk_rx``
       stopped in mid-line (``RX_STOPPED``, and ``UNDERFLOWS`` up by exactly one), TPS1 and TPS2 during
       video, then video again each time.
     - L2, R3, C1 and C3 (in part)
   * - ``test=scramble``
     - 4K60 with negative sync polarity and a front porch of 130 (Htotal 4,354), with audio, ACR,
       InfoFrames and GCP, first with HDMI scrambling off and DP scrambling on. Then the receive side is
       reset, ``HDMI_DESCRAMBLE`` is set with DP scrambling off, and the source starts to scramble at its
       next line, in mid-field, from random LFSR states. With this Htotal every UCP after the first one
       follows a scrambled character that matches it (see HDMI scrambling). Video must come back within
       10 frames, and the frame after that must carry every pixel and at least one timestamp, one audio
       and one InfoFrame SDP. That frame also holds a decoy UCP and an InfoFrame with a false island
       guard band (see HDMI scrambling), with no disruption allowed, and the frame after it must again
       carry every pixel and every kind of SDP.
     - HDMI 2.0 scrambling, start in mid-field, UCP run of 9, decoy UCP, false island guard band
   * - ``test=line_end``
     - Lines with long back porches at the 4K60 clocks and vertical timing, so that the last words of a
       line are alone in the FIFO: Hactive 256 with front porch 16, sync 8 and back porch 120 at
       THRESHOLD 16, then Hactive 350 with back porch 300 at THRESHOLD 255. Each must give four frames
       of whole lines after bring-up, with ``EVENT.UNDERFLOW`` clear and ``UNDERFLOWS`` at 0. The second
       width also checks the zero padding of a last group that Hactive does not fill.
     - line end with an empty FIFO

Every run with video brings it up the same way. The link is held with ``CONTROL.ENABLE`` low until
``STATUS`` shows a locked, deskewed and measured stream, and ``EVENT.OVERFLOW`` must still be clear once
video runs (C3). The physical cases B1 to B3 are checked in the flow, not here.

HDMI scrambling
---------------

The workload, resets, islands, maud_cts, deskew, slip and fifo runs scramble from the start of the
source, and the scramble run starts in mid-field. The formats, rates, line_end and config runs send
unscrambled characters with ``HDMI_DESCRAMBLE`` clear, and nothing may then be descrambled.

The source scrambles as the HDMI Specification 2.0b, section 6.1.2 describes. The text of that section is
not available to the project. Public summaries of it (for example Synopsys, "HDMI: How Scrambling Enables
Higher Data Rates") say that scrambling covers active video, data islands, guard bands and most control
periods, that an 8-character part of a control period, the unscrambled control period (UCP), is sent
unscrambled, and that one such period a field (the scrambler synchronization control period) keeps the
descrambler in step. The figures below are typed in from that section.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - LFSR
     - x^16 + x^5 + x^4 + x^3 + 1, 8 steps a character, first output bit in bit 0 of the key byte
   * - Seeds
     - 0xFFFF on channel 0, 0xFFFE on channel 1, 0xFFFD on channel 2 (key bytes FF 17 C0 14 from 0xFFFF)
   * - UCP
     - 8 characters

The rules below are the project's reading where the summaries are silent, which is every bit-level
rule, the place and content of the UCP, the point where the seeds are loaded and the way the receiver
finds the UCP. The RTL and the bench share them.

* Every character of every channel takes the next key byte of its channel, whatever its class, except
  the 8 characters of the UCP, which take none.
* A video character is XORed with the key byte before TMDS coding. A TERC4 value (island data, and the
  channel 0 character of the island guard bands, which is the code of {1, 1, VSYNC, HSYNC}) is XORed
  with bits 3:0.
* A control character carries {C1, C0} XOR bits 1:0. A scrambled control period is therefore still made
  of the four control tokens, and the aligners and the deskew markers work on it.
* A guard band token (0x2CC or 0x133, which are complements) is sent inverted when bit 0 is set.
* The UCP is sent once a field, as the first 8 characters of active VSYNC. Channel 0 carries its plain
  sync bits and channels 1 and 2 carry CTL 00 (0x354). Every channel's LFSR is loaded with its seed for
  the character after the UCP, which takes key byte FF.
* The receiver takes a run of 8 or more characters with control tokens on all three channels, one token
  on channel 0 throughout and 0x354 on channels 1 and 2, as received, for a UCP. It loads the seeds for
  the character that ends the run and takes the last 8 characters of the run as the UCP.

No preamble, guard band or island of the source may overlap the UCP. Islands start at character 16 of a
line or later, and line 0 is never active, so this holds for every format. Channel 0 keeps one token
through the UCP only if HSYNC lasts at least 8 characters. Every format of the bench has that, and the
shortest pulse (8 characters) is in the line_end run, which does not scramble.

A scrambled character before the UCP matches it with a probability of 1/64 and lengthens the run at its
front. The character after the UCP never matches, because key byte FF inverts C1 and C0 on channels 1 and
2. Whether the character before a UCP matches depends only on the frame size. It takes key byte
Htotal x Vtotal - 9 (counted from 0) from the seeds and matches when bits 1:0 of that byte are 11 on
channel 0, where both sync bits change at the UCP, and 00 on channels 1 and 2. The 4K60 frames of the
cases (4,400 by 14 characters) take byte 61,591, whose bits 1:0 are 00 on all three channels, so their
UCPs are runs of exactly 8. The scramble run uses Htotal 4,354, whose byte 60,947 gives 11, 00 and 00, so
each of its UCPs is a run of 9. A receiver that loads the seeds as soon as a run reaches 8 characters,
and not where it ends, stays in step after runs of exactly 8, so only the scramble run finds it.

In a scrambled control period channels 1 and 2 show 0x354 on one character in 16, so 8 such characters
in a row occur at a given position with a probability of about 2^-32. Channel 0 then keeps one token
throughout only with a further 4^-7, and the receiver must ignore the run when it does not. The
scramble run sends such a decoy once the stream has recovered. In the front porch of the middle active
line of the next frame, the source replaces the channel 1 and 2 tokens of 8 characters by 0x354, keeps
the scrambled channel 0 tokens and advances every LFSR as usual. It places the decoy where the channel
0 token changes between the fourth and fifth character. The bench then reads the decoy back as sent,
with 8 characters on either side, and fails unless channels 1 and 2 alone give a run of at least 8 and
the receiver's rule gives a run of at most 7. A receiver that ignores channel 0 loads the seeds after
the decoy and loses the stream until the next UCP. The LFSRs restart from the seeds at every UCP, so the
decoy is placed the same way in every scramble run, at character 4,240 of line 8 (active line 4).

Descrambled, the decoy carries key bits 1:0 as CTL on channels 1 and 2. That is harmless in a control
period unless it forms a preamble, which takes 8 characters of CTL 01 and 00 (video) or 01 and 01
(island) in a row. The characters around the decoy descramble to CTL 00, so only all 8 decoy characters
together could form one, and the bench checks from the keys that they do not.

The inverted island guard band is 0x2CC, which is also TERC4 code 8. An island character sent as 0x2CC on
channels 1 and 2 where both keys have bit 0 set therefore reads as an island guard band after
descrambling. At a packet boundary ``rx_period`` ends the island only if channel 0 TERC4 bit 3 is set as
well, and that bit is 0 on the first character of every packet. The scramble run crafts one such boundary
in the same frame. In the first island after line 0 with a packet slot whose first character has key bit
0 set on channels 1 and 2, the source sends a VSIF whose subpacket bits 0 and 1 (PB0, PB7, PB14 and PB21,
bits 1:0) scramble to code 8 there. PB0 is the checksum, so PB1 bits 1:0 are chosen to give it, and the
BCH parity is formed afterwards as usual. The source checks the character as sent, and the VSIF must
reach the link. It is sent only when no other InfoFrame is queued, so it never overtakes one.

Both are cases of ``make test-bench-checks``. ``ucp_any_channel0`` takes every channel 0 code as
0x354 in ``rx_descramble_sync``, and the scramble run fails in the line of the decoy with ``pixel 3736
of line 4 frame 11: got c60000 expected c62f94``. ``island_end_no_bit3`` drops the bit 3 term in
``rx_period``. The island of the crafted VSIF then ends at its first character, and the run fails with
``audio SDP words 0e0673ec 1a50cf82 ... not the next expected samples (10 queued, found at -1)``. The
bench without the decoy and the crafted VSIF passes the scramble run with either copy, and each copy
fails on its own stimulus alone.

After a receive reset or the setting of ``HDMI_DESCRAMBLE`` the receiver is out of step until the first
UCP, up to a frame later (about 104 us at 4K60), and after a slip it can be. A source that scrambles from
the start sends a UCP first, before the bench resets the receive side, so the receiver waits for the next
one. The bench treats this time as part of the disruption, as it does for any other start. ``bring_up``
allows 8 frames for ``STATUS`` to show a measured stream and 8 more for the first whole frame, and
``expect_recovery`` allows 10 frames. Whatever reaches the link in that time is still checked, so a line
must be one that was sent and an SDP must carry a packet that was sent.

Checking rules
--------------

A few rules of the checker follow from the plan and are worth knowing when a run fails.

The mean Maud of ``test=maud_cts`` takes in every Maud result once, the result of each window through
the read in that window and the result of each ACR packet through the read half a window after it.
With the remainder carried, the sum of the results is exact to within one count, which is 0.0096 on the
mean of 104 reads. A remainder dropped at each change of CTS loses on average half a count, so the 8
changes put the mean about 0.04 low. The bound of 0.02 lies between the two. The RTL gives 1,491.2212
against 1,491.2257, and RTL that drops the remainder at every new CTS fails with
``mean MAUD 1491.1731 over 96 windows with CTS dithering, expected 1491.2257 within 0.02``. Reading
once per window alone would miss the 8 results of the ACR packets, each a floor or a ceiling. That moves
the mean of the carried case by up to about 0.02 and leaves no clear gap to the dropped case.

The TU fill is checked against every Mvid that the model allows for the format. Each candidate runs its
own copy of the fill accumulator and is dropped when a TU disagrees with it, and the run fails when no
candidate is left.

The Mvid and Maud ranges of ``cases.hex`` hold for a 7.407 ns link clock and each format's nominal receive
clock. At time 0 the bench computes them again for the periods that the run applies (``+period_ns`` and
``+rx_ns``) with the plan's formulas, so a forced ``clk_rx`` moves the expected values with it. Mvid may be
any value from 8 times the floor to 8 times the ceiling of the receive clocks counted in one window of
8,192 link clocks. The Maud range runs from 4 x N x Mvid / CTS at the lowest Mvid to one more than that at
the highest. For 4K60 with N 6,144 and CTS 594,000 this gives the following ranges.

.. list-table::
   :header-rows: 1

   * - ``clk_rx``
     - Mvid
     - Maud
   * - 13.468 ns (74.25 MHz, nominal)
     - 36,040 to 36,048
     - 1,491 to 1,492
   * - 13.333 ns (75 MHz, signed-off period)
     - 36,400 to 36,408
     - 1,506 to 1,507

Before this, the ranges ignored ``+rx_ns``, and the power check's workload run failed on the RTL as well
as on the netlist with ``timestamp Maud 1506 out of range for N 6144 CTS 594000 and Mvid 36040..36048``.
``tests/cases/bench_rates_nominal.sed`` puts the nominal period back into the bench, and the workload at
``+rx_ns=13.333`` then fails with that same line (``make test-bench-checks``, below).

A format switch of the bench takes effect at a vsync leading edge, where the source starts the new
format. From there the link must send a BS group with NoVideoStream within a bound that the model gives
for each switch of the cases:

* the new format's Htotal / 8 + 24 receive clocks when Htotal or Hactive changes, which covers its first
  line, the receive pipeline and the two words that the source may still send after the bench has
  switched,
* 2,048 link clocks when the stream clock steps by more than Mvid/16 + 256 of the old format, which is
  two eighths of an Mvid window,
* the smaller of the two when both apply, plus 32 link clocks for the crossings and the packer.

A switch for which neither applies stops the model. Every frame of the new format is then checked
against that format's Mvid range, TU fill, line size and MSA alone, as any other frame is, so a frame
that goes out with the old values fails the run wherever it starts. The bench used to accept the old
Mvid, fill and line size for a frame that started within 16,392 link clocks of the switch.

.. list-table::
   :header-rows: 1

   * - Switch (run)
     - Rule
     - Bound
     - NoVideoStream seen
   * - 1080p60 to 1080p30 (formats)
     - clock
     - 15.41 us
     - 7.32 us
   * - 1080p30 to 4K60 (formats)
     - line
     - 7.97 us
     - 4.96 us
   * - 4K60 to 1080p60 (formats)
     - clock
     - 15.41 us
     - 7.47 us
   * - 1080p60 to 1080p50 (formats)
     - line
     - 19.31 us
     - 18.59 us
   * - 1080p59.94 to 720p60 (rates)
     - clock
     - 15.41 us
     - 4.12 us

The part-window check is the first to see the four switches that change the clock, and only the switch
to 1080p50 depends on the line check alone.

The first BS group after a reset or a training pattern may be SR. After the first SR, every 512th group
must be SR.

In vertical blanking every group must follow the one before it by one source line, starting from the group
of the last active line. The tolerance is one receive clock (the blank entry's pop is seen one receive
clock early or late) plus 3 link clocks for the pointer crossing, which is 4.8 link clocks at 4K60 against a
line of 1,000.1. The rule is not applied during a disruption or while the source changes format.

A reset empties the timestamp stream of the SDP unit, and a timestamp becomes ready again only with an
MSA or a change of Maud. After the last reset of the resets run the source sends no ACR, so CTS is 0,
which gives Maud 0, and the first timestamp after the reset must follow the first MSA.

The deskew steps of the config run leave the deskew search little room. With a marker every 5 words and one
channel a word late, every gap between marker groups is 3 words, just over the 2 quiet words (``DEPTH``)
that a search waits for, so the search must start in the gaps as they come.

The staging limits of the islands run come from the model, which follows the packet unit's latencies
cycle by cycle for each row of the cases. With a packet every 4 receive clocks, a slot drained at one
word a clock from the cycle after it is loaded and a slot freed in the cycle its last word leaves, the
sixth full audio packet (8 words each) and the fifth InfoFrame (9 words each) of a row find all three slots
taken. The checker expects every packet that the model keeps and none that it drops, and
``PACKETS_DROPPED`` must rise by the number dropped. The model takes the FIFOs to have room. A packet
lost at a full FIFO would also be counted, so the count would differ and the run would fail.

Two ACR packets in one island must end with the second packet's N and CTS in the registers and in
Maud (interface specification, Register map). On the way there the link may
pass on the first pair as well. Its Maud (1,370) is then current for about 64 link clocks, until the
division for the second pair ends, and can go out in BS groups and in a timestamp SDP. The checker
therefore accepts the first pair's Maud until a timestamp carries the second pair's. The ACR registers
have no specified latency, so they are read long after the second packet has crossed. In ``make test-bench-checks`` the case ``acr_latest_lost`` edits every handshake crossing to mark its
present input as acknowledged (``acked <= src_data``), so that a value that arrives while a transfer is
in flight never crosses. It fails the islands run with ``ACR_N after two ACR packets in one island:
register 0x0d is 0x000024c0, expected 0x00000c00``.

Audio samples are pseudo-random 24-bit values, so every bit of an audio word takes both values in a run.

With ``DESKEW_DEPTH`` 2 in ``h2dp_top`` the tolerance is one word, so the deskew run sits exactly on the
limit (8 characters) and one character beyond it.

The config and deskew runs start from random flop and SRAM contents
(``+verilator+rand+reset+2`` with their own seeds), and the bench drives random characters on the three
receive channels for 40 to 200 receive clocks before both resets fall. Nothing is judged before the reset
has acted. The configuration outputs are checked to be low during the link reset.

Bad inputs
----------

``make test-bench-checks`` shows the checks of the format switches, the drop counts, the
rate-following ranges, the ACR crossing, the mean Maud and the descrambling failing. Each case copies
``rtl/`` and the bench into ``build/h2dp/bench_tests/``, edits one file with ``tests/cases/bench_<case>.sed``, builds the bench with Verilator (the kit's SRAM
models and a model of its clock gate cell in ``tests/cases/bench_cells.sv``) and runs one run, whose log
must hold the line below and no ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 12 38

   * - Case
     - Edit
     - Run
     - Failure
   * - ``no_line_check``
     - ``rx_timing``: no line is held against the parameters in use
     - formats
     - ``no NoVideoStream within 19.31 us of the switch from format 1 to 6`` (1080p60 to 1080p50)
   * - ``no_part_check``
     - ``link_rate``: no part-window rate check
     - formats
     - ``no NoVideoStream within 15.41 us of the switch from format 1 to 2`` (1080p60 to 1080p30)
   * - ``drops_uncounted``
     - ``rx_packet``: a packet that finds no free slot is not counted
     - islands
     - ``PACKETS_DROPPED after 2 drops in the staging rows: register 0x15 is 0x00000000``
   * - ``dropped_writable``
     - ``cfg_regs``: ``PACKETS_DROPPED`` taken as writable
     - config
     - ``response header 0x10..0015, expected opcode 1 status 4``
   * - ``rates_nominal``
     - bench: Mvid and Maud ranges from each format's nominal ``clk_rx``
     - workload at ``+rx_ns=13.333``
     - ``timestamp Maud 1506 out of range for N 6144 CTS 594000 and Mvid 36040..36048``
   * - ``acr_latest_lost``
     - ``sync_handshake``: the acknowledge takes the source's value, so a value that arrives during a
       transfer is never sent
     - islands
     - ``ACR_N after two ACR packets in one island: register 0x0d is 0x000024c0, expected 0x00000c00``
   * - ``drain_ignores_open``
     - ``rx_packet``: the drains test the free count while the FIFO's write side is still closed after a
       flush
     - islands
     - ``PACKETS_DROPPED ... after flush ... of 30 in islands of 18 packets: register 0x15 is`` non-zero
   * - ``remainder_dropped``
     - ``link_rate``: a new CTS drops the Maud remainder
     - rate_start
     - ``mean MAUD ... over 96 windows with CTS dithering, expected ... within 0.02``
   * - ``guard_not_inverted``
     - ``rx_descramble``: guard band tokens taken as sent
     - scramble
     - ``video did not reach 1 frames (0 done)``
   * - ``seed_late``
     - ``rx_descramble_sync``: seeds loaded one character after the UCP
     - scramble
     - ``video did not reach 1 frames (0 done)``
   * - ``ucp_any_channel0``
     - ``rx_descramble_sync``: every channel 0 character taken as token 0x354 (mutant 24 of the draw)
     - scramble
     - ``pixel 3736 of line 4 frame 11: got c60000 expected c62f94``
   * - ``island_end_no_bit3``
     - ``rx_period``: an island ends at a guard band without channel 0's TERC4 bit 3
     - scramble
     - ``audio SDP words ... not the next expected samples``

The RTL of ``abaca28`` with the present bench fails the formats run at its first switch, with no
NoVideoStream within 15.41 us of the switch from 1080p60 to 1080p30. With that bound taken out of a
scratch copy of the bench, the same RTL went idle 26.5 to 37.8 us after the three switches that change
the clock, at the end of an Mvid window, and kept video running into the first 1080p50 frame. That run
then fails with ``1080p60 to 1080p50: the link did not return to the idle pattern``.

The target ran once on the RTL of commit ``f13b412`` (2026-12-25, 21:50 to 21:58 UTC, four cores, the bench
built at -O0) and every case failed with its line.

Results
-------

Signoff run of 2026-12-26, 00:39 to 01:05 UTC on two cores (``build/so_mutants``), with the receive reset
of the resets run moved to the end of the run, in mid-audio, and the timestamp check after it. The RTL
was not changed for it:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 356 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 375 s
           note: 64 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 1526 s
           note: survivor 11 (all): rtl/sync_bit.sv:13: u_acr_crossing.u_req_sync.q inverted
           note: survivor 16 (all): rtl/rx_pixel_align.sv:231: u_island.in_valid stuck at 1 in 'in_valid && pixel_armed', in the logic of u_pixel_align.pixel_here
           note: survivor 28 (all): rtl/link_packer.sv:396: bit 1 of a constant inverted in 'if (line_ends) begin', in the logic of u_packer.hold_next (Yosys's $mux, pin B, bit 1 of 2)
           note: control: set aside by rule, without proof, and redrawn: 97, 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 95 (control): rtl/rx_timing.sv:131: u_timing.event_valid is never reset
   figures: bench_pixels_per_rx_clock=8
   SIGNOFF PARTIAL h2dp (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The report gives 27 of 30 caught in the main draw (90 %, 2 others proved equivalent) and 19 of 20 in the
control draw (95 %, 1 proved equivalent, 2 set aside), with lines at 98.86 % and branches at 97.65 %.
Mutant 24, ``u_link_any_reset.g_copy[2].stage3`` stuck at 1, failed the resets run with ``timestamp SDP
(Maud 0) before the first MSA after the receive reset``. The lock check had nothing to compare in this
worktree, and ``--only`` left the other checks out. The runs took 49 s together (``rtl_simulation_s``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time
   * - ``test=workload``
     - pass, ``pixels_per_rx_clock`` 8.000
     - 0.92 ms
     - 3.8 s
   * - ``test=resets``
     - pass
     - 2.16 ms
     - 8.8 s
   * - ``test=config,rx_ns=13.333,random_start,...,seed+11``
     - pass
     - 0.08 ms
     - 0.3 s
   * - ``test=islands``
     - pass
     - 0.71 ms
     - 2.8 s
   * - ``test=formats``
     - pass
     - 3.65 ms
     - 11.6 s
   * - ``test=rates``
     - pass
     - 2.38 ms
     - 5.8 s
   * - ``test=deskew,random_start,...,seed+5``
     - pass
     - 1.13 ms
     - 4.3 s
   * - ``test=fifo``
     - pass
     - 1.96 ms
     - 7.6 s
   * - ``test=scramble``
     - pass
     - 1.13 ms
     - 4.3 s

The clock items pass with 7.407 ns on ``clk_link`` and 13.33, 13.47 and 53.93 ns on ``clk_rx``.

The run before, of 2026-12-25, 21:35 to 21:47 UTC on eight cores, was on the RTL with the
``rx_pixel_align`` rotation copies, the reset distribution, the line check, the part-window rate check
and ``PACKETS_DROPPED`` (the RTL of the commit that brought the last three in), with the bench before the
timestamp check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 137 s
         lines 98.86 %, branches 97.65 %
   PASS  mutants      2 of 2 items passed, 571 s
         all: 86.667 % (at least 85), 26 of 30 caught
         control: 95 % (at least 70), 19 of 20 caught
   figures: bench_pixels_per_rx_clock=8

The runs took 57 s together in that run. Its survivors were the four of the main draw in the tables
under Mutants (the ``sync_bit`` inversion in the ACR crossing, the ``in_valid`` term of ``pixel_here``,
the release flop of ``link_sdp_rst_n`` stuck at 1 and the constant bit of ``hold_next`` in
``link_packer``) and, in the control draw, ``event_valid`` without reset.

The run of 2026-12-25, 19:53 to 20:20 UTC on two cores (``build/so``), was on the RTL with the line
check, the part-window rate check and ``PACKETS_DROPPED`` but without the rotation copies and the reset
distribution:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1621 s
         all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

Run time
~~~~~~~~

The switch to 1080p50 adds 0.80 ms to the formats run, and the earlier switches now come back sooner
because video stops within a line or two part windows, so the run is 3.65 ms against 3.13 ms. The islands
run no longer waits a frame after each of its first two staging rows, 0.71 ms against 0.92 ms. The runs
took 50 s together (``rtl_simulation_s``) in the run of 19:53, and the previous bench and RTL took 52 s on
the same two cores the same day, which is within the spread of the machine. The receive reset that now
ends the resets run replaces the one in its middle, so the run stays at 2.16 ms, and the runs took 49 s
in the run of 00:39 on two cores. The 40 s budget is still not met. That makes mutants slow but fails no
check. The two ACR packets at the end of the islands run add a frame to it, 0.82 ms against 0.71 ms.
The flushes under full islands that now end it take it to 1.66 ms, which is still shorter than the fifo
and formats runs.
The dithering CTS of the maud_cts steps takes 5.82 ms of 4K60 in place of a wait of three frames, so the
rate_start run ends at 7.07 ms against 1.56 ms and is now the longest run. Built at -O0 as for
``make test-bench-checks``, it takes 113 s against 20 s on one core, where the formats run takes 45 s.

Most of that time is spent in the design rather than in the bench. A perf profile of the formats run puts
about 90% of the simulator time in the design's logic and in Verilator's trigger and active-region evaluation,
which the gated clocks of the design need on every clock edge. The bench's own processes (lane checker,
source generator, main thread) take about a tenth. Table lookups for the TMDS minimized word and the
scrambler LFSR cut the source generator's share of the fifo run from about 5% to under 2% and left the
port activity of every run unchanged, but interleaved runs of the two builds differed by less than the
noise (51.1 and 53.0 s against 53.6 and 55.1 s for the nine runs), and they were not kept. The same build
took 71 s in a sign-off run an hour before those measurements, so the total follows the load of the
machine more than the bench. The 40 s budget cannot be met by bench changes alone.

Mutants
~~~~~~~

The main draw caught 27 of 30 mutants on the RTL with the line check, the part-window rate check and
``PACKETS_DROPPED`` (the run of 19:53), and 26 of 30 once the rotation copies and the reset distribution
were in (the run of 21:35). The new survivor is the release flop of ``link_sdp_rst_n`` stuck at 1, which
the resets run now catches. The control draw caught 19 of 20 throughout, and the two control survivors of
the ring-buffer ``link_steer`` draw were caught in the round before that:

.. list-table::
   :header-rows: 1

   * - Draw
     - Ring-buffer ``link_steer``
     - ``abaca28``
     - Line and rate checks, ``PACKETS_DROPPED``
     - Rotation copies, reset distribution
     - Timestamp check after reset
     - Two ACR packets in one island
   * - all (bar 26 of 30)
     - 27 caught
     - 27 caught
     - 27 caught
     - 26 caught
     - 27 caught
     - 27 caught
   * - control (bar 14 of 20)
     - 17 caught
     - 19 caught
     - 19 caught
     - 19 caught
     - 19 caught
     - 19 caught

Each survivor was read from its mutant and answered with a check at the ports where the specification
gives one. Every new check was first run by hand on a copy of ``rtl/`` with the mutant edited in
(``tb/mutants/*.sed`` hold the edits), where it fails, and on the unchanged RTL, where every run passes.
The copies were built with the Verilator command of ``make test-bench-checks`` on cores 12 and 13.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Check that catches it
   * - ``reset_sync.sv:34``, release flop of ``link_sdp_rst_n`` stuck at 1, so ``u_sdp`` and the read
       sides of the audio and SDP FIFOs are never reset
     - resets run, the last receive reset. The source sends no ACR after it, so CTS and Maud stay 0, and
       the first timestamp SDP after the reset must follow the first MSA. Without its reset ``u_sdp`` keeps
       the old Maud in its timestamp copy, Maud falling to 0 in the reset makes a timestamp ready, and it
       goes out as soon as video starts again. The run fails with ``timestamp SDP (Maud 0) before the
       first MSA after the receive reset`` (``sdp_no_reset.sed``). The check that a timestamp does follow
       that MSA fails with ``no timestamp SDP after the MSA that followed the receive reset`` when
       ``msa_start`` no longer makes a timestamp ready (``msa_no_timestamp.sed``, an edit of ours, not a
       drawn mutant).
   * - control, ``link_packer.sv:369``, load of the blank-line offset inverted
     - workload run, the blank-line cadence rule with a threshold change during the next-to-last active
       line. The groups in vertical blanking then keep the offset of the next-to-last line, and the first
       of them comes 942 link clocks after the last active line's group instead of 1,000.
   * - control, ``rx_deskew.sv:117``, marker age of one channel counting on past 2
     - config run, a marker every 40 characters with one channel a word late. The age of an early
       channel wraps and only reads 2 one word before the late channel's does, so the search never
       starts and ``DESKEW_VALID`` stays low. Each channel is late once, so the step catches the mutant
       on any channel.
   * - ``rx_align.sv:42``, one term of the trailing token count of ``u_align1`` inverted
     - config run, runs of 15 tokens at every bit phase must not lock. The mutant changes the count at
       one phase only (phase 7 is where it locked), so the step runs every phase.
   * - ``rx_align.sv:20``, token 0x0AB read as 0x0EB at phase 2, position 2 of ``u_align2``
     - config run, every token at every phase on every channel must lock. The source before only used
       0x354 for long control periods, and 0x0AB only in preambles.
   * - ``rx_island.sv:219``, header syndrome bit 4 stuck at 0
     - islands run, a single error at each parity bit of each block, and ``BCH_CORRECTED`` exact
   * - ``rx_packet.sv:111``, one bit of audio staging slot 0 stuck at 1
     - islands run with pseudo-random samples. The right sample used to be the inverted left one XOR the
       sample number, so its low byte was always 0xFF.
   * - ``link_flush.sv:74``, ``flush_count[6]`` stuck at 0
     - fifo run, 65 flushes and ``FLUSHES`` exact
   * - ``rx_deskew.sv:175``, bit 1 of the latest marker position stuck at 1 in the delay of channel 2
     - deskew run, second 8-character case with the markers at a fixed position. The wrong delay makes
       the confirming markers miss each other, and with islands at random positions a later search soon
       found markers where bit 1 was set anyway, so video came back.
   * - control, ``link_packer.sv:379``, ``stop`` ignored for the TU plan
     - fifo run, a software flush early in a line must not count an underflow. The old flush came after
       a random wait that, with seed 1, fell in vertical blanking.
   * - control, ``rx_packet.sv:97``, a full audio staging buffer taken as free
     - islands run, the sixth full audio packet of a row must be dropped whole

The rows after the first three are from earlier rounds. The survivors that stay are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test within the specification sees it at the ports
   * - ``sync_bit.sv:13``, request synchronizer of the ACR crossing inverted
       (``u_acr_crossing.u_req_sync.q``)
     - The link side takes ``held`` at its first ``clk_link`` edge after the release and pulses
       ``link_acr_update``. The link side leaves reset first, so ``held`` is still 0 then and
       ``link_acr`` keeps its reset value, and ``u_rate`` starts a Maud division with CTS 0, which
       loads no Maud. After that edge ``req_seen`` is inverted. Every request is taken at the same link
       edge as in the RTL, but the receive side takes its acknowledge one clock after each request
       instead of after the round trip. ``formal/mutant_acr_sync/prove.sh`` proves ``link_acr`` and
       ``link_acr_update`` equal to the RTL's at every ``clk_link`` edge from the second one after the
       release. Both clocks are free (clk2fflogic), and both sides are reset through ``reset_sync``
       from one input, as ``both_rst_n`` does. The proof assumes a ``clk_link`` edge between any two
       ``clk_rx`` edges (135 MHz against at most 75 MHz, interface specification, Clocks), the link
       side out of reset no later than the receive side (the third ``clk_link`` edge comes within
       22.2 ns and the third ``clk_rx`` edge after 26.7 ns, with ``clk_link`` stable before either
       reset rises, integration notes, Resets), and ``rx_acr`` changing only at ``clk_rx`` edges, at
       least 6 edges after the release and after its last change. ABC's pdr proves it in 9 to
       18 minutes on one core. With changes 5 or 4 edges apart (4 is one ACR packet each) pdr finds a
       counterexample. The mutant sends the next value while the RTL still waits for its
       acknowledge, so the mutant's ``link_acr`` takes the new value earlier, and with changes closer
       than the RTL's round trip the RTL passes on only the latest value while the mutant passes on
       each one. The islands run now sends two ACR packets of different N and CTS back to back in one
       island, so ``rx_acr`` changes twice 4 receive clocks apart, and the mutant passes that run. We ran
       it on a copy of ``rtl/`` in which only ``u_acr_crossing`` instantiates a copy of
       ``sync_handshake`` edited with the proof's ``req_sync_inverted.sed``. Both designs pass on both
       pairs, and the mutant's ``link_acr`` takes the second pair one receive clock sooner, 7 link clocks
       after the first pair instead of 9. Maud, the timestamps and every other output are the same in
       both. With a read of ``ACR_CTS`` offered at each of 11 consecutive link clocks around the second
       update, 2 of the reads returned the first CTS (990,000) on the RTL and the second (445,500) on the
       mutant, and the other 9 returned the same value on both. A check that kills the mutant would
       have to require the older value in those 2 clocks. The interface specification gives no latency
       for the ACR registers and lets them show an earlier packet's values on the way to the last one
       (Register map), and any latency bound that the RTL meets is met by the mutant too, so this survivor stays open (see Not covered). The
       signoff run of lock, design, bench and mutants with this bench (2026-12-26, 11:56 to 12:47 UTC,
       one job on two cores) passed the bench and kept the mutant as survivor 11, with 27 of 30 and 19
       of 20 caught as before. Whether ``link_acr`` ends up equal at any rate (task ``still``) is not
       proved, since pdr was stopped undecided after 20 minutes. ``make proof-mutants`` runs the
       proof, and ``make test-proof-mutants`` its bad input, which lets ``rx_acr`` change at any edge
       and must end with a counterexample.
   * - ``rx_pixel_align.sv:231``, ``in_valid`` taken as 1 in the countdown to the first pixel
     - The mutant shows at the unit's own ports, and ``formal/mutant_pixel_align/prove.sh`` proves
       exactly where. ``word``, ``word_valid`` and ``frame_start`` equal the RTL's at every ``clk_rx``
       edge. ``line_start`` and ``line_blank`` do too, except 2 edges after a stream word with
       ``in_valid`` low that follows a valid one, with the unit out of reset in that word's cycle. The
       RTL gives no line start there, and the mutant can give one with ``line_blank`` set. The extra
       start also advances the line index until the next frame start. A line start in the stream word
       right after the frame's first one takes ``line_last`` from that old index, so ``line_last`` can
       differ there as well, and pdr finds a counterexample when it is compared at every edge. A source
       that follows the specification never gives VIDEO starts in adjacent stream words, because a
       VIDEO run ends only at a control character and the next one needs 8 preamble and 2 guard band
       characters (design plan, rx_period, Classes), and the CEA-861 and VESA DMT formats (design
       plan, rx_timing, Limits) have at least 640 active pixels. With no two VIDEO starts in adjacent
       words assumed, ``line_last`` is proved equal at every edge. Both copies get one clock, reset and
       stream as in the ``rx_timing`` proof below, with the four clock gates as clock enables, function
       mode (integration notes, Test) and a reset at the start. The proof without the spacing also holds with ``test_mode`` free.

       A second proof takes the receive chain of ``h2dp_top`` from the three aligners through
       ``rx_deskew`` (``DESKEW_DEPTH`` 2), ``rx_decode``, ``rx_descramble`` (channel 0, which carries the
       valid) and ``rx_period``, with any input words and one
       receive reset at any edge, since all copies of ``u_rx_reset`` assert and release together (design
       plan, Reset distribution). Out of reset the stream valid falls only 6 ``clk_rx`` edges after a
       ``lock_lost`` pulse of an aligner or a ``lost`` pulse of ``rx_deskew``, the pulses that
       ``u_align_lost_event`` carries to the link as ``ALIGN_LOST``. In a receive reset the same reset
       holds ``rx_pixel_align``, which then gives nothing extra. The extra entry therefore reaches the
       write port of the video FIFO only 8 receive clocks after a loss. ABC's scorr over 4 frames
       followed by pdr proves the two unit proofs in 8 and 7 s, each alone on one core, and the chain
       in 20 s. The bad input, the mutant that also keeps ``pixel_armed`` through invalid words, fails
       at step 6 in 6 s alone, and the chain with the fall expected 5 edges after the loss fails at
       step 60 in 82 s. The chain times were taken with other jobs on the same three cores. These
       times vary with pdr's search, and its trace for the chain has ended anywhere between steps 34
       and 72. Without the ``lost`` pulse of ``rx_deskew`` in the history, the chain fails at step 53. ``prove.sh`` runs the three proofs by default, the two
       inputs that must fail with ``bad``, the two comparisons at every edge, which fail as well, with
       ``visible``, and the run with ``test_mode`` free with ``scan``.

       The rest of the argument is on the link side and is not proved. The entry needs the FIFO write
       and the pointer crossing, so it reaches the link several receive clocks after ``ALIGN_LOST``,
       which has restarted the Mvid measurement by then. With ``mvid_ready`` low the packer leaves video
       at the line boundary where it would pop the entry, and pops it without a group. The flush that
       the loss starts then empties the video FIFO, and the writer takes nothing before the next frame
       start. An alignment loss timed to end the countdown in that cycle only changes which entries the
       link pops unseen. Two copies of ``h2dp_top`` (about 13,000 flop bits each before synthesis, with
       the FIFO SRAMs and two asynchronous clocks) are beyond pdr, and no such run was made.
   * - ``link_packer.sv:396``, the hold after a shown line 3 clocks instead of 1
     - The longer hold after the last data clock of a shown line only delays the next line-start pop,
       and only when an entry waits in the 2 link clocks in which the RTL could pop and the mutant still
       holds. ``formal/mutant_link_packer/prove.sh`` proves every output of the mutant equal to the
       RTL's at every link clock edge when the RTL sees ``ls_valid`` low in these 2 edges. The miter
       finds them from the RTL's ports (the line field of ``state`` going from TU data to none without
       ``training``, ``fifo_clear`` or ``underflow``). The packer reads ``ls_valid`` only where it can
       pop, so the mutant behaves as the RTL does with such an entry seen up to 2 link clocks later,
       and exactly as the RTL when no entry waits in those edges. Both copies share every input, the
       reset and ``test_mode`` included, and nothing else is assumed. The clock gates become enables as
       in the ``rx_timing`` proof below. ABC's scorr over 4 frames followed by pdr proves it in 5 to
       6 s (40 to 44 s with Yosys), and pdr alone was stopped undecided after 25 minutes. The bad input
       gives the RTL every entry as the mutant gets it, and pdr finds a counterexample at step 9, where
       the RTL pops and the mutant does not. With the RTL held off for the first of the 2 edges only
       (mode ``short``) the counterexample comes at step 10. Without the window even ``sym`` and ``k``
       alone differ, at step 15 in a scratch run with an earlier form of the miter.

       Whether a pop up to 2 link clocks later shows at the chip's ports is argued. BE moves with the
       pop only if the next line's threshold is met by then as well. BE comes 6 link clocks after the
       last data clock of a line at the earliest, so that needs a horizontal blanking under about
       8 link clocks (36 characters at 75 MHz). ``rx_timing`` is specified for the CEA-861 and VESA DMT
       progressive formats (design plan, rx_timing, Limits), whose narrowest blanking, the 160 pixels
       of reduced blanking, is about 36 link clocks at 75 MHz, and even the 80 pixels of CVT reduced
       blanking v2 give about 20 at 4K60. With a threshold just under the blanking (design plan,
       link_packer, Threshold) the entry can be waiting, but BE then waits for the threshold's words
       and only the pop moves. That moves ``active_offset``, and with it the groups of the blank lines,
       by 2 link clocks, less than the receive clock and three link clocks by which any pop already
       varies with the pointer crossing (see the checking rules). A scratch run of the workload with
       the threshold held at 69 of the 70 words of 4K60 blanking passed on the mutant as it does on
       the RTL.
   * - ``rx_descramble_sync.sv:24``, the case item of 0x354 in the channel 0 decode stuck at 1
       (``u_descramble_sync.join_next``)
     - In the netlist the item's compare feeds a parallel mux, so the mutant gives every channel 0
       character that is not a control token the value of 0x354, and a control token its own value with
       the control flag set, as the RTL does. It therefore differs only where channel 0 carries a
       character that is not a control token while channels 1 and 2 both carry 0x354. The three
       channels of a source are always in the same period (design plan, rx_period, Classes), and only a
       control period has control tokens on channels 1 and 2, so no source that follows the
       specification gives such a character, and the deskewed channels line up before the descramblers
       are in use. A character with a line error on channel 0 alone would, but eight in a row with
       0x354 on the other two channels are needed before the mutant takes a false UCP. The decoy of the
       scramble run (channel 0 changing among control tokens) kills the stronger form of this mutant,
       in which every channel 0 character is taken as 0x354 (``ucp_any_channel0``), but not this one.
       That the mutant never shows is argued, not proved.
   * - control, ``rx_timing.sv:131``, ``event_valid`` without reset
     - The drawn mutant ties the flop's reset pin inactive, so it loads ``in_valid_q`` at every
       ``clk_rx`` edge, also in reset, where ``in_valid_q`` is held at 0.
       ``formal/mutant_event_valid/prove.sh`` proves all four outputs of ``rx_timing`` equal to the
       RTL's at every ``clk_rx`` edge, both for this mutant and for a copy that only leaves
       ``event_valid <= 1'b0`` out of the reset branch and so keeps its power-up value through reset.
       Both copies of the unit get one clock, reset and stream, each clock gate becomes a clock
       enable, and Yosys's async2sync places the reset on the edges. That is exact here, because the
       unit's reset rises just after a ``clk_rx`` edge (the release flop of ``reset_sync``) and every
       reset spans an edge. The proof assumes ``test_mode`` low and every reset low over at least 3
       ``clk_rx`` edges, which the two synchronizer stages and the release flop give (interface
       specification, Resets). ABC's scorr over 4 frames followed by pdr proves both copies in under
       a minute, and also with a single edge in reset. A copy that loads ``!in_valid_q`` fails with a
       counterexample at ``params`` and ``change``. A reset without a ``clk_rx`` edge needs
       ``test_mode``, which bypasses ``reset_sync``, opens every clock gate and is 0 in function
       (integration notes, Test). With ``test_mode`` free the drawn mutant still passes, while the
       copy without the reset assignment differs at step 5, because its first frame count passes the
       open gate. ``make proof-mutants`` runs the proof and ``make test-proof-mutants`` the copy that
       must fail.

Coverage
~~~~~~~~

All runs together reach 98.9 % of the lines (2,699 of 2,730) and 97.7 % of the branches (957 of 980)
in the run of 00:39, as they did in the run of 21:35, so no exclusion is needed.
``coverage/uncovered.txt`` lists the rest, the points of the 19:53 run less one in ``link_packer``:

* ``link_packer``: drained lines (no run drains an entry, because every way out of video in the bench also
  flushes the FIFOs), leaving video while a line waits for ``line_ready``, a group due at
  the end of a packet, a threshold above the line's word count, and the saturation of the underflow count.
* ``link_scramble``: SR at symbols 1 to 3. The packer only places SR at symbol 0.
* ``reset_sync``: the ``test_mode`` arm, which function mode never selects.
* ``cfg_port``: a new header while a packet with an error is being drained.
* ``rx_deskew``: a confirming marker group that misses, ``rx_packet``: saturation of ``packets_dropped``,
  ``rx_period``: a broken video guard band and the error class, ``rx_timing``: the first video of a line in
  the same word as the hsync edge.

Earlier fixes
~~~~~~~~~~~~~

The first version of the bench failed the resets, formats, deskew and scramble runs. The resets and
scramble failures were an RTL fault, since fixed: the packer started video before
``STATUS.TIMING_VALID``. The formats failure was the bench. The first 1080p60 frame started before any
window end after the switch, so the plan has it use the 4K60 Mvid, and the checker allows the old values
for such a frame (see the checking rules). The deskew run had been written for ``DESKEW_DEPTH`` 4.

Gate-level checks
-----------------

Two checks run a gate netlist in Icarus with the kit's cell and SRAM models. Both take the netlist in
``NETLIST`` (``build/h2dp/final/6_final.v`` by default), and ``make signoff`` runs both on the final
netlist. Icarus loses bits behind a clock tree when the flop models have no delay (the clock-tree netlist
failed on three chains with the kit's models as they are), so we simulate with a copy of the models that
has 0.1 ns on every flop and latch output.

``make scan-shift`` traces each chain back from ``scan_out[i]`` through SCD pins, buffers and inverters
to ``scan_in[i]``, and finds the clock of every flop through the tree and the clock gates. A chain fails
when it is broken, starts at another port, has no flop, mixes ``clk_link`` and ``clk_rx`` flops, or ends
in the first stage of a synchronizer (a ``stage1`` register of ``sync_bit`` or ``reset_sync``). A flop on
no chain or without a scan twin fails the check too. The chains are then shifted with both clocks at
40 ns, ``scan_en`` and ``test_mode`` high and both resets released after three cycles. Each ``scan_in``
gets an alternating pattern and then random bits, three times the longest chain in all, and every
``scan_out`` must return each bit exactly the chain's length later, with no X or Z once the chain is
full. Only the shift cone is simulated: every flop and clock gate and every cell that feeds a CLK,
RESET_B, SCE, SCD or ``scan_out`` pin, with each buffer and delay cell of the cone replaced by its input
net. Each D pin is driven with X, so a flop that does not take SCD in shift puts an X on its chain. The
cell models are stripped of their specify blocks and timing-check notifiers for this check (they keep
the 0.1 ns output delay), since vvp spent most of its time on them, and the stream runs as two windows on
two cores, each from reset, with every bit compared in exactly one of them. On the run 4 final netlist
(95,371 cells, 24,188 in the shift cone, 8,983 buffers replaced) the check took 256 s on two cores,
where the unstripped models had taken 777 s on one free core and timed out after an hour on a shared
one. The functional logic between the flops is not simulated by this check. ``--full-netlist``
simulates everything and was not run on the final netlist.

``make xcheck`` runs ``clk_link`` at 7.407 ns and ``clk_rx`` at 13.333 ns, asserts both resets at 100 ns
for 53.4 ns (four ``clk_rx`` cycles at 75 MHz, the minimum) and runs on for 5 us with the other inputs at
the testbench's idle values (``rx_ch*``, ``cfg_req_*``, ``scan_en``, ``test_mode`` and ``scan_in`` low,
``cfg_rsp_ready`` high). From the end of the reset the control outputs below are sampled at every falling
edge of ``clk_link`` and must be 0 or 1, and ``cfg_req_ready`` and ``cfg_irq`` must be high at the end,
so that a design held in reset cannot pass.

================= ===============================================
Output            Reason
================= ===============================================
``cfg_req_ready`` request stream handshake
``cfg_rsp_valid`` response stream handshake
``cfg_rsp_first`` response framing
``cfg_rsp_last``  response framing
``cfg_irq``       interrupt, the only status output
================= ===============================================

The transmit lanes carry 8b/10b symbols with no separate control flag, so they are data; their X and Z
counts are reported with ``cfg_rsp_data`` and ``scan_out`` but not judged. Icarus 13 cannot compile the
RTL (packed array parameters), so ``NETLIST=rtl`` fails, and the check covers netlists only.

``make test-gate-checks`` runs both checks on small netlists: each must pass its good netlist
(``tests/cases/scan_mini.v``, ``tests/cases/xcheck_mini.v``) and fail each bad one, made at test time by
a sed edit of the good one (``tests/cases/*.sed``), with the expected message.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check
     - Result
     - CPU
   * - run 4, global placement (``3_3_place_gp``)
     - scan shift
     - pass: 5 ``clk_rx`` chains of 1,654 to 1,655 flops, 3 ``clk_link`` chains of 1,402 to 1,403 flops, no inversion
     - 9.3 min
   * - run 4, clock tree (``4_cts``)
     - scan shift
     - pass, same chains
     - 11.4 min
   * - run 4, global placement
     - X check
     - pass
     - 21 s
   * - run 4, clock tree
     - X check
     - pass
     - 27 s
   * - run 4, final (``6_final``)
     - scan shift
     - timed out after 3,600 s in the simulation (24,188 of 95,371 cells in the shift cone, one core shared with other runs); the chain trace found the same eight chains
     - over 1 h
   * - run 4, final
     - X check
     - pass
     - 26 s

Crossings in a reset
--------------------

A zero-delay simulation clears every flop of a reset at once, so it cannot show logic that combines two
flops of one reset pulsing while that reset asserts (design plan, Resets and crossings). Two small
benches in Icarus look for this, one for each direction, with one flop of the reset cleared 200 ps late.
Both run in ``make ci``.

Event crossings
~~~~~~~~~~~~~~~

``make test-event-reset`` runs ``tb/units/event_reset_tb.sv``. It connects
``u_link_reset``, ``u_rx_any_reset``, ``u_link_any_reset``, one ``sync_pulse`` as ``u_align_lost_event``
and ``cfg_regs`` as ``h2dp_top`` does, with ``clk_link`` at 7.407 ns and ``clk_rx`` at 13.333 ns.

Before each receive reset one lock loss crosses. The bench checks that it set ``EVENT.ALIGN_LOST`` and
left both destination toggle flops at 1, and clears ``EVENT``. ``rst_rx_n`` then falls at one of 149
offsets after a ``clk_link`` edge, 50 ps apart, with one of the two toggle flops cleared 200 ps late. The
late leaf is modelled by forcing that flop to its old value for 200 ps. Four link clocks later ``EVENT``
must read 0 and ``cfg_irq`` must be low. Each of the two flops is the late one in turn, 298 resets in
all, and the run must end with ``PASS event_reset: no event at 298 receive reset times``.

The target then builds a copy of ``sync_pulse`` that drives the pulse from the XOR of the two flops
(``tests/cases/event_reset_xor.sed``), and that run must end with a FAIL line. It sets
``EVENT.ALIGN_LOST`` at the four offsets from 7,250 to 7,400 ps, where the 200 ps window holds the next
edge, for each late flop (8 of 298). The target takes about a second.

The resets run of the top-level bench reads ``EVENT`` during its last receive reset (see Runs). That
check has no delay in it and passes with the XOR as well.

FIFO free counts
~~~~~~~~~~~~~~~~

``make test-fifo-reset`` runs ``tb/units/fifo_reset_tb.sv``. It connects ``u_rx_reset``,
``u_rx_any_reset``, ``u_link_any_reset``, ``rx_packet`` and the two word FIFOs (``u_audio_fifo`` and
``u_sdp_fifo``, with the kit's SRAM model) as ``h2dp_top`` does, with the same clocks. The bench sends
packets in place of ``rx_island``, and a reader on the link side pops every word that the FIFO shows.
Every word read is compared with the group or entry that was sent, in order.

Before each link reset the bench fills one FIFO through the reader, 32 audio packets (256 words) or 29
InfoFrames (261 words), and checks that the write pointer and the synchronized read pointer are both at
that count. A probe packet of the same queue follows. ``rst_link_n`` falls at one of 267 offsets after
the probe's accept edge, 50 ps apart, so the last offsets lie just before the edge that tests the
probe for fit. In the audio FIFO ``wr_ptr`` clears 200 ps late, in the SDP FIFO ``rd_ptr_at_writer``,
modelled by forcing the register to its old value. For those 200 ps the free count reads 0 (audio) or 5
(SDP), below the size of a group or an entry. The reset lasts 10 receive clocks, and 8 receive clocks
after it ``packets_dropped`` must not have changed. That is 534 resets, and the run must end with
``PASS fifo_reset: no drop at 534 link reset times``.

The target then builds a copy of ``rx_packet`` whose drain and write ports are back on the receive reset
alone (``tests/cases/fifo_reset_drain.sed``), and that run must end with a FAIL line. It counts a drop at
the four offsets from 13,150 to 13,300 ps in each FIFO (8 of 534), where the 200 ps window holds the
edge of the fit test. Each run takes about 30 s.

Not covered
-----------

* L5, the same-address rule of the SRAM ports. The zero-delay SRAM model returns the new word for a read in
  the same cycle as its write, so the hazard cannot be seen at the ports. A read issued before its write has
  landed returns old data, which the pixel check catches.
* C4 asks for a flush and a reset in each cycle of the flush handshake. The resets run places resets at 0
  and 3 link clocks after an ACR change only, and the fifo run flushes at points that do not follow the
  handshake.
* C1 asks for a flush with 1 to 8 words held in the SDP entry register. The fifo run flushes 65 times at
  points that do not follow the SDP traffic and checks every later SDP, so only some of those cases are
  reached.
* R3 in the same way: a flush or a link reset during an SDP entry is reached only by chance.
* A double reset at minimum length in mid-traffic. Both resets fall together at minimum length at the
  start of every run, but not while video runs.
* A format change that keeps Htotal, Hactive and the stream clock, or steps the clock by less than the
  part-window check sees. The interface specification states when such a change is seen. No run
  switches that way, and the model refuses a switch for which it has no bound.
* The departure of the line that closes at a vsync leading edge. The bench switches formats at that
  edge, so the first line of a new format always closes one line later, and the flop that keeps such a
  departure from being lost at the frame end is never needed.
* The saturation of ``PACKETS_DROPPED`` at 0xFFFF, as for the other counters.
* The survivor of the ACR crossing's request synchronizer (see Mutants). Its proof holds only with ACR
  changes at least 6 receive clocks apart. The islands run sends two ACR packets of different N and CTS
  in one data island and checks that the second pair takes effect, which the mutant does as well. It
  only shows the second ``ACR_CTS`` 2 link clocks sooner than the RTL, and no rule of the interface
  specification tells the two apart. The control survivor in ``rx_timing`` is proved equal in function
  mode. The other two main survivors are proved only up to their own unit (see Mutants). The
  ``rx_pixel_align`` mutant is proved to differ only in one blank line start that follows a lock loss
  by 7 receive clocks, and the ``link_packer`` mutant to act as the RTL with a line-start entry seen up
  to 2 link clocks later. That neither difference shows at the chip's ports is argued from the
  specification, not proved.
