# Hold after a shown line's last data clock 3 clocks instead of 1, bit 1 of the constant set as in the drawn mutant
s/^module link_packer (/module link_packer_mutant (/
/^        if (line_ends) begin$/,/^          hold_next       = 2'd1;$/s/^          hold_next       = 2'd1;$/          hold_next       = 2'd3;/
