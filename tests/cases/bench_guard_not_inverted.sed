# rtl/rx_descramble.sv: guard band tokens are taken as sent, not turned over by key bit 0; the scramble run must fail
s/is_2cc = mask\[0\] ? in_is_133\[k\] : in_is_2cc\[k\];/is_2cc = in_is_2cc[k];/
s/is_133 = mask\[0\] ? in_is_2cc\[k\] : in_is_133\[k\];/is_133 = in_is_133[k];/
