link_rate
=========

``link_rate`` measures the stream clock against the link clock and turns the
result into the three figures the link needs: Mvid for the MSA and the BS
groups, Maud for the audio timestamp, and the number of valid symbols in each
transfer unit (TU).

Mvid measurement
----------------

The receive side publishes a free-running 16-bit clk_rx cycle counter in Gray
code. We synchronize it bit by bit with ``sync_bit``, convert it to binary and
register it, so the counter value in use is three link clocks old. Because
clk_link is faster than clk_rx, the synchronized value never moves by more than
one count between two link clocks.

Every 8,192 link clocks a window ends and gives the number C of clk_rx
cycles since the previous window end. Mvid is the sum of the last eight
window counts, which is the number of clk_rx cycles in 65,536 link clocks.
Against Nvid = 32,768 link symbols (8,192 clocks of four symbols per lane)
this is the ratio the sink needs, because each clk_rx cycle carries eight
pixels and each link clock carries four symbols:

.. math::

   \mathrm{Mvid} = \sum_{i=0}^{7} C_{n-i}

A single window has a resolution of 8 in Mvid, and the sum over eight has a
resolution of 1. At 720x480p60 (27 MHz pixels, 3.375 MHz ``clk_rx``) the
exact value is 1,638.4. One window gives 1,632 or 1,640, while the sum gives
1,638 or 1,639 with the right average. At 4K60 (74.25 MHz) the sum is 36,044
or 36,045 against 36,044.8.

After a restart the history is cleared, and until eight windows have been
measured we scale the windows we have. With k windows since the restart:

=======  ======================================
k        Mvid
=======  ======================================
1        8 x C(n)
2, 3     4 x (C(n) + C(n-1))
4 to 7   2 x (sum of the last 4 windows)
8 on     sum of the last 8 windows
=======  ======================================

The sums of the last two, four and eight windows are kept as running sums
next to the window history. Each window adds its count and subtracts the
count that drops out, and a restart clears the history and the sums, so
each sum is exact once that many windows have passed. The scaled value is
selected in the cycle after the window is applied and loaded into ``mvid``
in the cycle after that.

A window is restarted (counter to zero, new start sample, history cleared,
``mvid_ready`` low) by ``timing_change``, ``align_lost``, ``rate_change`` and
``rx_stopped``. ``mvid_ready`` rises with the first Mvid after a restart,
which comes from the first whole window.

After reset the window count waits until the synchronized counter first
moves. The receive side leaves its own reset three clk_rx cycles after the
release, and its Gray counter first changes two cycles later, so at 3.125 MHz
the counter can stand still for up to 216 link clocks. The first window then
ends 16 clocks after the first move and only takes the start sample, and the
first Mvid appears 8,212 link clocks after the move. The move is seen up to 3
link clocks after the fifth clk_rx edge, so the first Mvid comes at most
8,215 link clocks plus five clk_rx cycles after the release of the resets.
That is 8,224 link clocks at 75 MHz and 8,431 (62.4 us) at 3.125 MHz.

A mode change that keeps the blanking (1080p60 to 1080p30) is caught on single
windows. If ``mvid_ready`` is high and 8 x C of the new window differs from
the Mvid in use by more than 16, ``rate_change`` pulses, ``mvid_ready``
falls in the same cycle and the window restarts. That window is not applied
to ``mvid``. Window jitter of one receive cycle is 8 in 8 x C and never
triggers the check, and neither does a step of 0.1% (1080p60 to 1080p59.94,
about 9 in Mvid).

A large step of the stream clock is also caught on parts of a window. Each
eighth of a window (1,024 link clocks, aligned with the window) gives the
count c of clk_rx cycles in it. If ``mvid_ready`` is high and 64 x c differs
from Mvid by more than Mvid/16 + 128, ``rate_change`` pulses and
``mvid_ready`` falls, as for a whole window. The count of a part can be one
off at each of its two samples, 128 in Mvid units, so the check never
triggers on jitter. A step larger than Mvid/16 + 256 is sure to be seen by
the first part that lies wholly in the new rate, within 2,048 link clocks of
the step. That is 7% at 4K60 and 9% at 1080p60, and covers a change of frame
rate with the same blanking (1080p60 to 1080p30, 4K60 to 4K30). Smaller steps
are left to the whole window.

``rx_stopped`` is high while the synchronized counter has not changed for 64
link clocks, and falls on the next change. Until the counter first moves
after reset the limit is 512 link clocks instead, more than twice the longest
start of the counter. A ``clk_rx`` that does not run after a reset is still
reported, 512 link clocks after the unit leaves reset.

TU fill
-------

The valid symbols per TU are 64 x (Mvid / Nvid) x 3/4 = 3 x Mvid / 2,048
(52.8 at 4K60). We keep the fraction in an 11-bit accumulator so that every TU
gets the floor or the ceiling and the sum over any number of TUs is exact:

.. math::

   n_k = \left\lfloor \frac{acc_k + 3\,\mathrm{Mvid}}{2048} \right\rfloor, \qquad
   acc_{k+1} = (acc_k + 3\,\mathrm{Mvid}) \bmod 2048

``fill_load`` (frame start) clears the accumulator and loads the step 3 x Mvid
of the Mvid being output in that cycle. The step is computed together with
Mvid, and at ``fill_load`` the two candidate results (the whole part of the
step, and that plus one) are clamped to 64 and stored. Each ``tu_start`` then
only needs the 11-bit add of the fraction and a 2:1 select on its carry, which
is the single-cycle loop of the unit. ``tu_symbols`` always shows the count
for the TU that starts at the next ``tu_start``.

Maud
----

Maud = 4 x N x Mvid / CTS with Naud = 32,768 (1,491 or 1,492 at 4K60 with
N = 6,144 and CTS = 594,000). A computation is requested after every new
Mvid and on every ``acr_update``, so Maud always uses the Mvid in use. Requests that arrive during a
computation are merged and served when it ends. N, CTS and Mvid are taken when
a computation starts.

The product 4 x N x Mvid plus the remainder of the previous result is formed
by a 19-step shift-and-add multiplier over the 19 bits of Mvid (the
remainder is preloaded so that the shifts bring it down to bit 0), and a 42-step restoring divider divides it by
CTS. The new remainder is carried into the next computation whenever it is
smaller than the CTS of that computation, so the average of the Maud values is
exact. The remainder is a fraction of the CTS it came from, and below the next
CTS it adds less than one count to the quotient, so the first Maud after a
change of CTS is still the floor or the ceiling of 4 x N x Mvid / CTS. A
source whose audio clock is not locked to its video clock sends a CTS that
dithers between neighbouring values (594,000 and 594,001), and the remainder
is then kept at every change. A remainder at or above the new CTS is dropped,
because carried from CTS 594,000 into CTS 1,000 it could add up to 594 to the
quotient. We compare rather than rescale the remainder to the new CTS, which
would take a second division. The carried fraction is then scaled by the ratio
of the two CTS values, an error below 2 ppm of one count for neighbouring values.
A zero CTS gives Maud 0 and clears the remainder. A quotient wider than 24 bits
saturates to 0xFFFFFF.

Ports
-----

=================  =====  ===  ======================================================
Port               Width  Dir  Description
=================  =====  ===  ======================================================
``rx_cycle_gray``  16     in   clk_rx cycle counter, Gray coded, from clk_rx flops
``timing_change``  1      in   Pulse, restarts the window
``align_lost``     1      in   Pulse, restarts the window
``acr``            40     in   [19:0] CTS, [39:20] N
``acr_update``     1      in   Pulse, new ``acr`` value
``tu_start``       1      in   Pulse from the packer, a TU starts
``fill_load``      1      in   Pulse from the packer, frame start
``mvid``           24     out  Sum of the last eight windows (scaled), bits [23:19] are 0
``maud``           24     out  Last Maud result
``mvid_ready``     1      out  A whole window has been measured since the last restart
``rate_change``    1      out  Pulse, 8 x C of a window is more than 16 from ``mvid``,
                                or 64 x c of a part more than ``mvid``/16 + 128
``rx_stopped``     1      out  Synchronized counter still for 64 clocks, or for
                                512 before its first move after reset
``tu_symbols``     7      out  Valid symbols for the next TU, 0 to 64
=================  =====  ===  ======================================================

Latency
-------

=========================================  ==========================================================
Event                                      Result
=========================================  ==========================================================
``rx_cycle_gray`` change                   counter value in use after 3 clocks
window end (cycle E)                       ``rate_change`` in E+2, ``mvid`` and ``mvid_ready`` in E+4,
                                           ``maud`` in E+67
part end (cycle P)                         ``rate_change`` in P+2
``fill_load`` or ``tu_start`` (cycle T)    new ``tu_symbols`` in T+1
``acr_update`` (cycle t)                   new ``maud`` in t+64
=========================================  ==========================================================

A window end that coincides with a restart is dropped, and so is a result
when a restart comes before it reaches ``mvid``.

Clock gates cover the window start sample, the window count, the part start
sample, the part count, the window history with the running sums, the selected Mvid, Mvid with the fill step,
the frame fill values, the accumulator with ``tu_symbols``, the divider
operands, the product and remainder, and Maud.

The window end and the last count of a part are flags registered one cycle
ahead, loaded when the count is 8,190 (1,022 in its low ten bits for a part)
and no restart is pending. They drive the enables of the window and part
clock gates, whose clock arrives about 0.9 ns ahead of the flops that launch
the enable. Decoded straight from the count, the 13-bit compare became a
21-stage chain in the area-mode synthesis of a layout trial and missed setup
by up to 1.238 ns at global route. The flags leave every port unchanged,
which ``make proof-link-rate`` shows against the decoded version.
