# rtl/link_rate.sv: a new CTS drops the Maud remainder; the rate_start run must fail on the dithering CTS
s/assign remainder_carried = (remainder < acr\[19:0\]) ? remainder : 20'd0;/assign remainder_carried = (acr[19:0] != divider_cts) ? 20'd0 : remainder;/
