# in_valid taken as 1 in the countdown term of pixel_here, as the drawn mutant does
s/^module rx_pixel_align (/module rx_pixel_align_mutant (/
s/^                                     : (in_valid && pixel_armed && pixel_countdown == 14'd0);$/                                     : (1'b1 \&\& pixel_armed \&\& pixel_countdown == 14'd0);/
