link_packer
===========

``link_packer`` decides what every link clock carries on the four lanes and
builds the symbols before scrambling. It has two stages. The plan stage
works one clock ahead and chooses the content of the next clock (BS or SR
group, BE, TU data with stuffing, MSA or SDP packet, dummy, or a training
pattern), the number of bytes to take from ``link_steer``, and the control
symbols at each of the four symbol positions. The output stage muxes steering
bytes, packet symbols and the planned control symbols into ``sym`` and ``k``,
which come from flops together with ``scramble_bypass``.

All lanes carry the same control symbols at the same positions. Dummy symbols
are data 0x00.

The receive side writes one line-start entry for every source line, blank
lines included. Each entry carries a frame flag (first active line), a last
flag (line Vactive-1 of the frame) and a blank flag (no video on the line).
In video mode the packer sends exactly one blanking-start group per entry, so
the groups follow the source's line cadence in the active area and in
vertical blanking alike.

Video lines
-----------

In video mode every active line runs as follows.

#. When the line-start FIFO has an entry, ``line_load`` pulses. It pops the
   entry and gives ``link_steer`` the line's word count
   ceil(Hactive / 8) and ``line_need`` = min(``threshold``, word count).
   A frame entry also pulses ``fill_load`` and latches Hactive for the
   frame.
#. After ``line_ready`` (and any packet in progress), a BE clock is sent with
   BE at symbol 3 and dummies at symbols 0 to 2.
#. TUs of 16 clocks follow. Every TU samples ``tu_symbols`` (n) as it starts
   and carries n data symbols per lane. If n < 63, FS follows the data, then
   dummies, and FE is the TU's symbol 63. With n = 63 only FE follows, and
   with n = 64 there is no stuffing.
#. Each lane carries 3 x ceil(Hactive / 4) data symbols per line. After the
   last one the rest of that clock is dummy and the line's TU is cut short
   (no FS or FE). The blanking-start group is sent in the next clock.

For example, at 4K60 a line is 2,880 symbols per lane. With n alternating
52 and 53 it takes 54 full TUs and a last one of 28 symbols.

The blanking-start group is BS (0xBC, K) at symbol 0, then VB-ID, Mvid[7:0]
and Maud[7:0] from the current ``mvid`` and ``maud``. VB-ID has bit 0 for
vertical blanking, bit 3 for NoVideoStream and bit 4 for ``avmute``. The first
group after reset, the first after a training pattern and then every 512th
group carry SR (0x1C, K) in place of BS.

Blanking
--------

VB-ID bit 0 comes from the entry that the group belongs to. It is set on
the group after the line with the last flag and on the group of every blank
entry, and it is clear on the groups of the other active lines. The MSA
starts right after the group of the last active line, once per frame.

A blank entry is popped like any other (``line_load`` with a word count of
0, which also loads the FIFO read pointer from the entry). Its group is sent
``active_offset`` link clocks after the pop, where ``active_offset`` is
measured on the last active line of the frame as the clocks from the pop of
its entry to its group. Since every entry is popped as soon as it arrives,
each group in vertical blanking keeps the same distance to the source line
as the groups of the active lines. For example, a 4K60 line is about 1,000
link clocks. If the last active line's group went out 900 clocks after its
pop, every blank line's group goes out 900 clocks after its own pop. The
next entry is not popped before the group of a blank entry has been sent.
The offset starts at 0 after reset and keeps its value across frames.

An active entry that arrives after the last line of the frame (a source
with more active lines than Vactive) is drained, and it gets a group like a
blank entry.

SDPs are granted in horizontal and vertical blanking of video mode when
``sdp_pending`` is high, and never when the next line is ready to start, when
the MSA is due, or within 8 clocks of the group of a blank entry. A started
packet always completes. A group that falls due during a packet follows the
packet, and BE waits for it.

The ``msa_start`` and ``sdp_start`` pulses are flop outputs. In the cycle of
the pulse the packer sends a group or a dummy clock, and from the next cycle it
passes ``msa_sym``/``msa_k`` or ``sdp_sym``/``sdp_k`` through until the
clock with ``msa_last`` or ``sdp_last``. A packet that shows no ``last`` is
ended after 4 clocks. The packet units must therefore present their first
clock in the cycle after the start pulse.

No video
--------

The packer sends the idle pattern (a group every 2,048 clocks with VB-ID 0x09,
or 0x19 with AudioMute, and Mvid and Maud bytes 0) after reset, after a
training pattern, during ``fifo_clear`` or after an underflow, and when it
leaves video. When ``enable`` or ``mvid_ready`` falls or ``rate_change``
pulses, the packer leaves video at the next line boundary, but the flush
that follows from ``video_ready`` usually arrives first and cuts the line
short. The first idle group is sent in the clock after the decision. Video resumes at the first frame entry seen
with ``enable`` and ``mvid_ready`` high. The idle groups are timed from the
last one, and a ``fifo_clear`` that lasts many cycles does not restart the
timer.

``video_ready`` is high when the packer can start video at the next frame
entry: ``enable`` high, ``training`` 0, ``mvid_ready`` high, no
``rate_change``, and no underflow waiting for its flush. ``link_flush`` holds
the flush while ``video_ready`` is low, so the receive side writes nothing
and the FIFO cannot overflow while we wait. When ``video_ready`` rises the
flush ends, and the receive side starts again at the next frame. After an
underflow ``video_ready`` stays low until ``fifo_clear`` has been seen, so
the flush that the underflow raises always reaches the FIFOs.

Entries that are not shown (before that frame entry, in idle, or beyond the
frame's last line) are still popped, and the words of active ones are
drained. Their bytes are taken as fast as the queues allow, up to 4 per
clock, while the output shows blanking. Drained lines use the sizes from the
current ``timing_params``, and shown lines use the sizes latched at their
frame start.

Underflow
---------

Each TU clock checks that ``take`` does not exceed ``bytes_avail``. If it does,
that clock is sent as it is, ``underflow`` pulses, ``underflow_count`` counts
(saturating at 0xFFFF), the next clock is dummy, and the idle pattern starts in
the clock after. ``link_flush`` then clears the FIFO. ``fifo_clear`` has the
same effect on the packer without the pulse.

Training
--------

A nonzero ``training`` overrides everything immediately, including a packet or
line in progress. ``scramble_bypass`` is high with it. Training value 1 sends
D10.2 (0x4A) on every symbol. Values 2 and 3 send TPS2, which repeats K28.5,
D11.6 (0xCB), K28.5, D11.6 and six D10.2 on each lane. The pattern starts with
K28.5 at symbol 0 and repeats every 5 clocks.

Threshold
---------

``threshold`` (in 24-byte words) sets how far the link start of a line trails
the source. The start is delayed by about ``threshold`` words of source time,
which must stay below the horizontal blanking (70 words at 4K60), or the link
falls behind and the FIFO overflows. The FIFO level dips by a few words during
the data part of each TU, so values below 4 leave little margin against an
underflow.

The horizontal blanking must also last at least 16 link clocks plus 7
characters (79 characters at 75 MHz). That is what each line costs the link
besides its data: 14 fixed clocks (the blanking-start group, the pop of the
entry, the load hold with the two settling clocks of ``link_steer``, the four
reads that fill its queue and their latency, and BE), the zero padding of its
last word to 8 pixels (up to 7 pixels at the source's rate), and the rounding
of its last TU (up to about one link clock). From the last data clock of a line
to the first of the next, the plan stage spends exactly these 14 clocks when
the next line's first words are already in the FIFO.

Ports
-----

Ports that ``link_packer`` shares with ``link_rate``, ``link_steer``,
``link_msa`` and ``link_sdp`` are described with those units.

===================  =====  ===  ===================================================
Port                 Width  Dir  Description
===================  =====  ===  ===================================================
``enable``           1      in   Video allowed
``training``         2      in   0 normal, 1 TPS1, 2 and 3 TPS2
``threshold``        8      in   FIFO words needed before a line starts
``avmute``           1      in   VB-ID AudioMute
``timing_params``    130    in   Hactive [31:16] is used
``ls_valid``         1      in   Line-start FIFO has an entry
``ls_frame``         1      in   The head entry starts a frame
``ls_last``          1      in   The head entry is the frame's last active line
``ls_blank``         1      in   The head entry is a line without video
``line_load``        1      out  Pop the entry and load the FIFO read pointer
``line_words``       13     out  Word count for ``link_steer``
``line_need``        13     out  Words needed before ``line_ready``
``underflow``        1      out  Pulse, data missing in a TU
``video_ready``      1      out  Video can start at the next frame entry
``underflow_count``  16     out  Underflows since reset, saturating
``sym``              128    out  Lane L symbol s at [32L+8s+7:32L+8s]
``k``                16     out  K flag of lane L symbol s at bit 4L+s
``scramble_bypass``  1      out  Training pattern on ``sym``
``state``            8      out  Status code, see below
===================  =====  ===  ===================================================

=======  ==================================================================
Bits     ``state`` field
=======  ==================================================================
[1:0]    mode: 0 idle pattern, 1 video, 2 training
[3:2]    line: 0 none, 1 waiting for ``line_ready``, 2 sending TUs, 3 draining
[4]      vertical blanking (after the last active line)
[5]      packet in progress
[7:6]    0
=======  ==================================================================

Timing
------

The plan made in cycle c drives ``take`` in cycle c+1, the output stage takes
``bytes`` in that same cycle, and the clock appears on ``sym`` in c+2.
``line_load`` and ``fill_load`` are high in the same cycle. ``tu_symbols`` is
sampled at the clock edge that raises ``tu_start``, which is one cycle before
the TU's BE clock or last clock reaches ``sym``. ``underflow`` is high while
the clock with the missing data is on ``sym``.

``video_ready`` comes from a flop and follows its inputs by one cycle.

The line size, word and need values, the TU count, the SR group count, the
frame sizes, the active offset and the underflow counter are behind clock
gates. The offset counter runs every cycle.
