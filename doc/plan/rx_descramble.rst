rx_descramble
=============

Each channel has a descrambler between its decoder and the period unit. It
removes the HDMI 2.0 scrambling that a source must apply above 340 Mcsc. The key
stream does not depend on what a character is, so the unit descrambles every
reading that the decoder gives (TMDS data, TERC4 value, control value and guard
band token) and leaves the choice among them to ``rx_period``. One
synchronization unit, ``rx_descramble_sync``, finds the unscrambled control
period for all three channels and tells the descramblers where to load their
seeds.

Scrambling
----------

The figures are from the HDMI Specification 2.0b, section 6.1.2 (scrambling for
EMI/RFI reduction):

* LFSR x^16 + x^5 + x^4 + x^3 + 1, 8 steps a character, the first output bit in
  bit 0 of the byte. From the seed 0xFFFF the bytes are 0xFF, 0x17, 0xC0, 0x14.
* Seeds 0xFFFF for channel 0, 0xFFFE for channel 1 and 0xFFFD for channel 2.
* The unscrambled control period (UCP) is 8 characters long.

The full text of the section is not available to the project. Public summaries
of it say that active video, data islands, guard bands and most control periods
are scrambled, that an 8-character part of one control period is sent
unscrambled (the UCP, in the scrambler synchronization control period), and
that one such period per field keeps the descrambler in step. Everything else
below is our reading, and a source that reads the section differently will not
be decoded:

* How the byte is applied to each kind of character (the table below).
* The LFSR advances by one byte for every character of every channel outside
  the UCP, whatever its class.
* The UCP is sent once per field, as the 8 characters that start with the first
  character of active VSYNC. They are control tokens on all channels, channel 0
  carries its plain {VSYNC, HSYNC}, and channels 1 and 2 carry CTL 00 (0x354).
  No preamble, guard band or island overlaps it. HSYNC and VSYNC must not
  change within the UCP, so the HSYNC pulse that starts with VSYNC must last at
  least 8 characters.
* Every LFSR is loaded with its seed for the character after the UCP, which
  takes byte 0xFF.
* The receiver's rule for finding the UCP (Synchronization, below).

================= ============================================== ======================
Character         Source                                         Receiver
================= ============================================== ======================
video data        8-bit value XOR byte, then TMDS encoding       data XOR byte
TERC4             4-bit value XOR byte bits 3:0, then TERC4      terc4 XOR bits 3:0
control           {C1, C0} XOR byte bits 1:0, then control token ctl XOR bits 1:0
guard band        token inverted when byte bit 0 is 1            0x2CC and 0x133 swapped
UCP               unchanged, LFSR held                           unchanged
================= ============================================== ======================

TERC4 covers the island data of all channels and the channel 0 character of the
island guard bands, which is the TERC4 code of {1, 1, VSYNC, HSYNC}. The guard band
tokens are the video guard band (0x2CC on channels 0 and 2, 0x133 on channel 1)
and the island guard band (0x133 on channels 1 and 2). 0x2CC and 0x133 are
bitwise complements, and both are DC balanced.

Because a scrambled control character is still one of the four control tokens,
the aligners and ``rx_deskew`` work unchanged on a scrambled stream. The tokens
at the other nine bit phases of any two control tokens in a row are never
control tokens, and guard band tokens are never control tokens, so the lock runs
and the deskew markers fall where they do without scrambling.

Ports
-----

========== ===== === ============================================================
Port       Width Dir Description
========== ===== === ============================================================
clk        1     in  clk_rx
rst_n      1     in  asynchronous reset, active low
enable     1     in  level, ``HDMI_DESCRAMBLE``
in_valid   1     in  decoder valid
ucp        8     in  character is in the UCP (from ``rx_descramble_sync``)
reload     8     in  character takes the first byte of the seed
in_data    64    in  decoder TMDS data
in_terc4   32    in  decoder TERC4 values
in_ctl     16    in  decoder control values {C1, C0}
in_is_ctl  8     in  decoder control token flags
in_is_2cc  8     in  decoder flags, code is 0x2CC
in_is_133  8     in  decoder flags, code is 0x133
valid      1     out in_valid delayed
data       64    out descrambled data
terc4      32    out descrambled TERC4 values
ctl        16    out descrambled control values
is_ctl     8     out in_is_ctl delayed
is_vgb     8     out video guard band of this channel, after descrambling
is_igb     8     out island guard band 0x133 after descrambling, 0 on channel 0
========== ===== === ============================================================

CHANNEL (0, 1 or 2) selects the seed and the guard band tokens of the channel.
Channel 0 uses only the video guard band 0x2CC, channel 1 uses 0x133 for both,
and channel 2 uses 0x2CC for video and 0x133 for islands.

Operation
---------

Characters are taken in order within a word. A reload character loads the seed
before it is processed. Every valid character outside the UCP takes the next
byte of the LFSR and advances it, whatever its class. Its data is XORed with the
byte, its TERC4 value with bits 3:0 and its control value with bits 1:0, and when
bit 0 is set the 0x2CC and 0x133 flags are swapped before the guard band flags
of the channel are formed. A UCP character passes unchanged and does not advance
the LFSR. The XOR is applied to every reading, because only ``rx_period`` knows
which one is meant, and the readings that it does not use do not matter.

When enable is low the outputs are the inputs and the guard band flags are taken
from the received codes. The LFSR is still reloaded and advanced, so turning
enable on takes effect at once if a UCP of a scrambled stream has passed since
the stream became valid.

A word can use up to 8 bytes, which is 64 LFSR steps a clock. Instead of chaining
the steps, the unit uses constant XOR maps of the LFSR register: the state after m
bytes (m = 0 to 8) and byte m (m = 0 to 7). The maps are computed at elaboration
from the step function, and each output bit is an XOR of at most 16 register
bits. A one-hot byte counter walks through the 8 characters, restarting at the
seed on reload and standing still on UCP characters, and selects each
character's byte and the next state.

The outputs are registered, and the latency is 1 cycle for all of them. The unit
has no test_mode input and its registers load every cycle.

Synchronization
---------------

``rx_descramble_sync`` recognizes a UCP as 8 consecutive characters that carry,
as received, control tokens on all three channels, one token throughout on
channel 0, and 0x354 on channels 1 and 2. The character that ends such a run is
the reload character, and the last 8 characters of the run are the UCP. A
scrambled character just before the UCP matches with probability 1/64 and
lengthens the run at its front, which is why the UCP is counted back from the
end. The character after the UCP never matches, because its byte 0xFF inverts
C1 and C0 on channels 1 and 2. Elsewhere a run of 8 scrambled characters that
match by chance has a probability of 2^-48 at each position.

================ ===== === ===========================================================
Port             Width Dir Description
================ ===== === ===========================================================
clk              1     in  clk_rx
rst_n            1     in  asynchronous reset, active low
in_valid         1     in  deskew valid
chars0 to chars2 80    in  deskewed words, one word ahead of the decoder outputs
ucp              8     out UCP flags of the decoder output word
reload           8     out reload flags of the decoder output word
================ ===== === ===========================================================

A run can end up to 8 characters after a UCP character, in the next word, so
the unit looks one word ahead. It takes the deskewed words, which the decoders
turn into their outputs one cycle later, and compares the raw codes. For each
character it forms a join flag: the character matches, the one before it
matched, and both carry the same channel 0 token. Join flags of the two words
before are registered, so the unit sees a chain of 24 flags. A reload point is a
character whose join flag is clear after 7 set ones, and a character is in the
UCP when a reload point follows it within 8 characters. ucp and reload are
combinational from the deskew registers and the unit's own flags, which are on
the reset of ``rx_deskew``.

After a reset, a loss of deskew or any other gap in the valid stream, the
descramblers are in step again only from the next UCP, up to one field later.
Until then the period unit sees random control values, TERC4 values and guard
bands, and classes characters ERROR or wrongly.

Latency
-------

The decoders, the descramblers and ``rx_period`` take 1, 1 and 3 cycles, so the
stream reaches the timing, pixel and island units 5 cycles after the deskewed
word.
