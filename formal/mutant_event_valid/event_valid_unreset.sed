# event_valid on a flop without reset, as the netlist mutant ties its reset pin inactive
s/^module rx_timing (/module rx_timing_mutant (/
/^      event_valid      <= 1'b0;$/d
/^      event_valid      <= in_valid_q;$/d
/^  logic \[2:0\] video_new_pos;$/a\
\
  always_ff @(posedge clk) begin\
    event_valid <= in_valid_q;\
  end
