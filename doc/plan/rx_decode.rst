rx_decode
=========

Each channel has its own decoder, which turns the 8 characters of a deskewed word
into every reading that the period logic may need. The decoder does not know which
period a character belongs to, so all readings are given for every character.
The decoders of the three channels are the same. Guard band tokens are flagged
by their code, because a scrambled guard band can arrive inverted, and the
descrambler forms the guard band flags of its channel.

Ports
-----

========= ===== === ================================================================
Port      Width Dir Description
========= ===== === ================================================================
clk       1     in  clk_rx
rst_n     1     in  asynchronous reset, active low
in_valid  1     in  deskew valid
chars     80    in  character k at [10k+9:10k]
valid     1     out in_valid delayed by one cycle
data      64    out TMDS video decode, character k at [8k+7:8k]
terc4     32    out TERC4 decode, character k at [4k+3:4k], 0 for any other code
ctl       16    out control token value {C1, C0}, character k at [2k+1:2k]
is_ctl    8     out character is one of the four control tokens
is_2cc    8     out code is 0x2CC
is_133    8     out code is 0x133
========= ===== === ================================================================

Operation
---------

Every output is registered, and the latency is one cycle for all of them. The
video decode is the usual TMDS one: bit 9 inverts bits 7:0, and bit 8 selects
XOR or XNOR between neighbouring bits. It is applied to every code, so data holds
a value for control and TERC4 characters too. ctl is 0 when the code is not a
control token. The registers load every cycle and have no clock gate, because the
unit has no test_mode input.

Note that 0x2CC is both a guard band token and the TERC4 code of 8, so is_2cc and
terc4 = 8 are set together. The period logic decides which one applies.
