# Bad input: the held flop loads the inverted stream valid
s/^module rx_timing (/module rx_timing_mutant (/
/^      event_valid      <= 1'b0;$/d
s/^      event_valid      <= in_valid_q;$/      event_valid      <= !in_valid_q;/
