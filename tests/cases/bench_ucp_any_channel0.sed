# rtl/rx_descramble_sync.sv: every channel 0 code is taken as control token 0x354, so a UCP needs only 0x354 on channels 1 and 2; the scramble run must fail
s/      10'h354: result = 3'b100;/      code: result = 3'b100;/
