rx_period
=========

The period unit sorts every character into one of eight classes from the three
descramblers' outputs and gives hsync and vsync per character. It sees the
stream after descrambling, so it works the same with scrambling on or off. It
handles 8 characters a clock, and the period state of a character depends on all
earlier ones, so the unit is built to keep that dependency out of the long paths.

Ports
-----

============= ========== === ===========================================================
Port          Width      Dir Description
============= ========== === ===========================================================
clk           1          in  clk_rx
rst_n         1          in  asynchronous reset, active low
test_mode     1          in  not used
in_valid      1          in  descrambler valid
in_data       64 x 3     in  descrambled data, indexed by channel
in_terc4      32 x 3     in  descrambled TERC4 values
in_ctl        16 x 3     in  descrambled control values {C1, C0}
in_is_ctl     8 x 3      in  control token flags
in_is_vgb     8 x 3      in  video guard band flags
in_is_igb     8 x 3      in  island guard band flags
valid         1          out stream valid
char_class    24         out class of character k at [3k+2:3k]
hsync         8          out hsync of each character
vsync         8          out vsync of each character
data          64 x 3     out in_data delayed to match char_class
terc4         32 x 3     out in_terc4 delayed to match char_class
============= ========== === ===========================================================

Classes
-------

===== ============ =================================================================
Code  Class        Character
===== ============ =================================================================
0     CTRL         control tokens on all channels, not a preamble
1     PRE_VIDEO    control, CTL3..0 = 0001
2     PRE_ISLAND   control, CTL3..0 = 0101
3     GB_VIDEO     video guard band on all channels
4     GB_ISLAND    0x133 on channels 1 and 2, leading or trailing island guard band
5     VIDEO        video data
6     ISLAND       island data
7     ERROR        any character that the sequence below does not allow
===== ============ =================================================================

A character is a control character when all three channels carry control tokens.
CTL0 and CTL1 are C0 and C1 of channel 1, and CTL2 and CTL3 those of channel 2.

The period state follows the characters as below. A control character always
returns the state to control. It is classed CTRL, PRE_VIDEO or PRE_ISLAND in the
control and video states, and ERROR in the others.

================= ================================================ ================= ================
State             Non-control character                            Class             Next state
================= ================================================ ================= ================
control           video guard band after 8 video preamble chars    GB_VIDEO          video guard
control           island guard band after 8 island preamble chars  GB_ISLAND         island guard
control           anything else                                    ERROR             control
video guard       video guard band                                 GB_VIDEO          video
video             anything                                         VIDEO             video
island guard      island guard band                                GB_ISLAND         island
island            trailing guard band at a packet boundary         GB_ISLAND         trailing guard
island            anything else                                    ISLAND            island
trailing guard    island guard band                                GB_ISLAND         control
================= ================================================ ================= ================

Any non-control character not in the table (for example a second video guard
band that is missing) is classed ERROR and the state returns to control. Packet
boundaries fall on the first island character after the leading guard band and
every 32 characters after it. A guard band at the first boundary therefore ends
an island with no packet, and 0x133 on channels 1 and 2 inside a packet is
classed ISLAND. The TERC4 codes of island characters are not checked, because
the decoders give 0 for an invalid code and the packet BCH covers the data.

A trailing guard band is an island guard band whose channel 0 TERC4 value has
bit 3 set. Bit 3 is 0 on the first character of every packet and 1 in a guard
band, so a packet that starts with 0x133 on channels 1 and 2 is not taken for the
end of the island. This matters with scrambling on. A TERC4 value of 8 is sent as
0x2CC, which the descrambler turns into 0x133 when key bit 0 is set, so without
the check about one packet boundary in 1,000 would end its island early.

hsync and vsync are C0 and C1 of channel 0 on control characters (ERROR control
characters included), TERC4 bits 0 and 1 of channel 0 on ISLAND and GB_ISLAND
characters, and hold their last values on all other characters.

Pipeline
--------

The first stage turns the descrambler flags into per-character flags: control,
preamble type, guard bands, and the flags that need runs across words (the start
of a video or island guard band after 8 preamble characters). The runs
use registers that count the run that ended the previous word, up to 8. The
packet boundaries are also found here. A 5-bit island phase register holds the
packet position of the next word's first character. It is reloaded when an
island's leading guard band is seen and steps by 8 otherwise, so it does not
depend on the period state.

The second stage finds the state. Each character's flags define its own
transition map from state to state. The maps are combined in three levels of a
parallel prefix, which gives the state before every character as a function of
the state at the start of the word. Only the last map applied to the state
register closes the loop. The classes are registered together with data and
terc4.

The third stage gives hsync and vsync from the classes and the channel 0 values
of the second stage, and registers them with the classes, data and terc4.

Latency
-------

Every output is 3 cycles after its in_* inputs.

While in_valid is low the run counts and the state are cleared, so after valid
rises the classes are exact from the first non-control character that follows
at least 8 control characters. Characters before it may be ERROR or CTRL where
the source sent a preamble or guard band. With scrambling on, the classes are
also wrong until the descramblers are in step (rx_descramble, Synchronization).
