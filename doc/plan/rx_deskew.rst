rx_deskew
=========

The three TMDS channels reach the receiver with different delays, which the
aligners cannot see because each of them only finds character boundaries on its
own channel. The deskew unit lines the channels up again by whole characters. It
uses the alignment marker, the first non-control character after at least 8
control tokens on a channel. The source starts every video and island period on
all three channels at the same character, so the markers of one blanking period
are sent together.

Ports
-----

========================== ===== === ==========================================================
Port                       Width Dir Description
========================== ===== === ==========================================================
clk                        1     in  clk_rx
rst_n                      1     in  asynchronous reset, active low
test_mode                  1     in  clock gate test enable
chars0, chars1, chars2     80    in  aligner outputs
locked                     3     in  aligner lock levels, bit c for channel c
out0, out1, out2           80    out deskewed words, character k at [10k+9:10k]
valid                      1     out level, the outputs are aligned
fail                       1     out one-cycle pulse, an attempt found the skew out of range
lost                       1     out one-cycle pulse, a marker group missed while valid was high
========================== ===== === ==========================================================

DEPTH (2 to 6, default 4) is the number of words kept per channel. The block
uses the top-level value ``DESKEW_DEPTH`` of 2, given in the interface
specification.

Operation
---------

Each channel has a FIFO of DEPTH words in flops, written every cycle (entry 0 is
the newest). A channel delayed by d = 8q + r characters is read from entries q
and q+1, with the pair shifted by r characters, and the result is registered.
Only the relative delay between channels is corrected. The channel that arrives
last gets d = 0, and the character position of the stream inside the word is left
as that channel has it, so a line may start at any of the 8 positions.

Marker detection runs all the time. A control token flag is registered for each
character, and a run count per channel (saturating at 8) carries across words.
At most one marker can occur in a word.

Alignment goes through these steps once all three aligners are locked:

1. Wait until every channel has shown a marker since lock, and no channel has
   shown one for DEPTH words. A search that starts in the middle of a marker group
   would miss the early channels, and a channel that locked inside a control
   period may not have counted 8 tokens before its marker.
2. Search. The first marker on any channel opens a window of DEPTH words, and the
   position of each channel's first marker is taken in characters from the start
   of the first marker's word. If a channel has no marker by the end of word
   DEPTH-1, the attempt fails.
3. Check. With latest and earliest the largest and smallest positions, the skew
   latest - earliest must be at most 8 (DEPTH-1) characters, or the attempt fails.
   Otherwise each channel's delay is set to latest minus its own position, and the
   outputs are deskewed from the next cycle.
4. Confirm. Steps 1 and 2 are repeated for the next marker group, which must meet
   exactly under the new delays (position plus delay equal on all channels), or the
   attempt fails. valid then rises.

A failed attempt pulses fail for one cycle and goes back to step 1. The confirm
step catches a first group whose markers came from two different blanking
periods, which can only happen when the skew is larger than the tolerance.

Once valid is high, the delays are held and every later marker group goes
through steps 1, 2 and 4 again. A group whose markers meet under the delays
leaves valid high. A group that misses, because a channel has no marker by
word DEPTH-1 or the markers do not meet, pulses lost instead of fail, and
valid falls in the next cycle. The unit then starts again from step 1 with the
delays it had, and loads new ones at the next group.

This is how a channel that slips by whole characters is caught. Its aligner
keeps the lock, since the bit phase does not change, but the channel's markers
arrive a character early or late against the others. For example, with ten bits
inserted on channel 0 in a line's blanking, the next video or island marker of
channel 0 comes one character after those of channels 1 and 2, the group misses,
and the two groups after it deskew the channels again. h2dp_top sends lost to
the link on the same crossing as the aligners' lock_lost, so the controller
sees ``ALIGN_LOST`` and the link flushes the FIFOs and measures Mvid again, as
after a bit slip. When any locked input falls, valid falls in the next cycle,
lost stays low (the aligner reports the loss), and the unit starts again from
step 1.

=================================== ===========================================
Skew between channels               Result
=================================== ===========================================
0 to 8 (DEPTH-1) characters         aligned, valid
more than 8 (DEPTH-1)               fail pulse for each attempt
changed while valid, any amount     lost pulse at the next marker group, then
                                    aligned again or a fail for each attempt
=================================== ===========================================

Latency
-------

out is 2 cycles after the aligner word for the latest channel. An earlier channel
is delayed by its d characters on top of that. valid rises in the same cycle as
the first outputs after the confirm step. lost is high in the cycle before valid
falls, as a lock_lost pulse of an aligner is, so the stream valid of rx_period
falls 6 edges after either pulse.

Notes
-----

The three delay registers (18 flops) load under one enable and use the clock_gate
wrapper. Every other register is written every cycle.

The wait in step 1 needs DEPTH words (8 DEPTH characters) without a marker on any
channel. Every line with an active video period longer than that gives it, so the
first attempt normally starts within a line of lock.

A skew larger than the spacing of two marker groups cannot be told from a smaller
one by markers alone (the island marker and the video marker of a line can be 48
characters apart). The confirm step rejects such a skew whenever the spacing
changes from one group to the next, as it does between the island and video
markers of a line.
