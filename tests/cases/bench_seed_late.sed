# rtl/rx_descramble_sync.sv: the seeds are loaded one character after the end of the unscrambled control period; the scramble run must fail
s/reload\[k\] = seed_point\[8 + k\];/reload[k] = seed_point[7 + k];/
