# event_valid left out of the reset branch, so it holds its power-up value through reset
s/^module rx_timing (/module rx_timing_mutant (/
/^      event_valid      <= 1'b0;$/d
