rx_timing
---------

The timing unit watches the descrambled stream and measures the video timing
that goes into the MSA and the timing registers. It works at character
resolution, so a sync edge or the first pixel of a line can fall at any of the
eight positions of a stream word. Line values are closed at every hsync
leading edge and frame values at every vsync leading edge. A finished frame is
compared with the parameters in use, and so is every closed line, so that a
mode change is seen within a line. The unit also keeps the free-running
``clk_rx`` cycle counter that the link side samples for Mvid.

The unit has four stages. The input register takes the class, hsync and
vsync of the eight characters. The event stage finds the first hsync leading
edge, the vsync leading and trailing edges and the first VIDEO character after
the hsync edge in the word, and counts the active sync and VIDEO characters on
either side of the hsync edge. The measurement stage keeps a 16-bit character
time (a word count with the character position below it) and closes the line
and frame values from it. The last stage compares a finished frame with the
parameters in use and updates ``params``, ``params_valid`` and ``change``.

Ports
~~~~~

================ ===== ====== ===============================================
Port             Dir   Width  Meaning
================ ===== ====== ===============================================
``clk``          in    1      ``clk_rx``
``rst_n``        in    1      asynchronous reset, active low
``test_mode``    in    1      clock gate test enable
``in_valid``     in    1      stream valid (``valid`` of ``rx_period``)
``char_class``   in    24     class of character k at [3k+2:3k]
``hsync``        in    8      hsync of character k at bit k
``vsync``        in    8      vsync of character k at bit k
``params``       out   130    timing parameter bundle, see below
``params_valid`` out   1      ``params`` repeated by the last whole frame,
                              and no line since departed from them
``change``       out   1      one-cycle pulse when ``params`` is loaded
``cycle_gray``   out   16     Gray code of the ``clk_rx`` cycle count
================ ===== ====== ===============================================

Measured values
~~~~~~~~~~~~~~~

A line starts at the character of its hsync leading edge, and a frame at the
line that holds its vsync leading edge. A leading edge is the transition into
the active level of a sync.

=========== ========= ==================================================
Field       Bits      Measured as
=========== ========= ==================================================
Htotal      [15:0]    characters from one hsync leading edge to the next
Hactive     [31:16]   VIDEO characters in the line
Hstart      [47:32]   characters from the hsync leading edge to the first
                      VIDEO character
HSW         [63:48]   characters with hsync at its active level
Vtotal      [79:64]   lines from one vsync leading edge line to the next
Vactive     [95:80]   lines that hold VIDEO characters
Vstart      [111:96]  lines from the vsync leading edge line to the first
                      line with VIDEO characters
VSW         [127:112] lines from the vsync leading edge line to the line of
                      the vsync trailing edge
HSP         [128]     1 when hsync is active low
VSP         [129]     1 when vsync is active low
=========== ========= ==================================================

Htotal, HSW and the vertical values come from every line. Hactive and Hstart
are taken from the last active line of the frame. For 1280x720 at 60 Hz the
unit reports Htotal 1650, Hactive 1280, Hstart 260, HSW 40, Vtotal 750,
Vactive 720, Vstart 25 and VSW 5.

The active level of a sync is the one that lasts the shorter part of its
period. We do not measure it separately. The unit keeps a polarity bit per
sync and flips it when a closed line has HSW above half of Htotal, or a closed
frame has VSW above half of Vtotal. The line or frame that shows the wrong
polarity is not used. The vsync polarity is judged only on a frame that also
saw its trailing edge, because right after a flip the stored width belongs to
the other level.

Frame decision
~~~~~~~~~~~~~~

A frame is whole when it starts at a vsync leading edge after the last
restart, its first line starts at or before that edge, every line repeats the
Htotal and HSW of the line before, every active line repeats the Hactive and
Hstart of the active line before, it holds at least one active line and it
saw its vsync trailing edge. When a whole frame ends:

* if its values differ from ``params``, or it is the first whole frame after a
  reset or restart, ``params`` is loaded, ``change`` pulses and
  ``params_valid`` goes low,
* otherwise ``params_valid`` goes high.

A frame that is not whole drops ``params_valid`` and leaves ``params`` as it
is. So after a mode change the first whole frame loads the new values, and
``params_valid`` rises at the end of the frame after it. When the polarity
also changes, one more frame is lost to the flip.

``change`` and the new ``params`` appear 4 cycles after the stream word that
holds the vsync leading edge that ends the frame. ``params_valid`` rises in
the same cycle for a repeated frame.

Line check
~~~~~~~~~~

Once ``params`` have been loaded, every closed line is also held against them.
A line whose Htotal differs from ``params``, or a line with video whose
Hactive differs, drops ``params_valid`` in the next cycle. The link side takes
that level as the end of video, so a source that changes Htotal or Hactive is
seen when the first line of the new format ends, without waiting for the
frame. The parameters stay as they are, and the frame decision above goes on
as before: the first whole frame of the new format loads them, and the frame
after it raises ``params_valid`` again.

The line that closes at a vsync leading edge counts towards the next frame's
stability, so the frame that ends at that edge can still read as a repeat. A
one-flop copy of the line check keeps such a repeat from raising
``params_valid`` when that very line departed.

The check leaves out HSW, Hstart, the polarities and the vertical values. A
change of those alone is seen at the end of the first whole frame, as before.

Restart
~~~~~~~

The measurement restarts when any of these hold, and ``params_valid`` drops
4 cycles after the stream word that caused it:

* ``in_valid`` is low,
* no hsync leading edge for 8,191 cycles (65,528 characters),
* 65,535 lines without a vsync leading edge.

``params`` keep their last value over a restart, but the next whole frame
always loads them and pulses ``change``.

Cycle counter
~~~~~~~~~~~~~

``cycle_count`` is a 16-bit binary counter that runs on every ``clk_rx`` edge
after reset. ``cycle_gray`` is its Gray code, registered, so exactly one bit
changes per cycle and the link side can sample it through one ``sync_bit``
per bit.

Limits
~~~~~~

The unit assumes progressive timing, Htotal of at least 16 characters (one
hsync leading edge per word), a vsync pulse of at least one line and no VIDEO
character in the word of a vsync edge. All CEA-861 and VESA DMT progressive
formats meet these.

Clock gates
~~~~~~~~~~~

The registers that load on an event are behind ``clock_gate`` cells: the
idle counter, the lead time, the line Hstart, the last line and last active
line values, the frame line counter, Vactive, Vstart, VSW, the finished frame
and ``params``. The counters that accumulate every cycle run free.
