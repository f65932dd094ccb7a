# Bad input: the mutant with pixel_armed kept through invalid stream words
s/^module rx_pixel_align (/module rx_pixel_align_mutant (/
s/^                                     : (in_valid && pixel_armed && pixel_countdown == 14'd0);$/                                     : (1'b1 \&\& pixel_armed \&\& pixel_countdown == 14'd0);/
/^      if (!in_valid) begin$/{
n
/^        pixel_armed    <= 1'b0;$/d
}
