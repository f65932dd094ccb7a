# rtl/rx_period.sv: an island ends at an island guard band on channels 1 and 2 without channel 0 TERC4 bit 3; the scramble run must fail
s/island_end\[k\] = island_guard\[k\] & in_terc4\[0\]\[4\*k + 3\];/island_end[k] = island_guard[k];/
