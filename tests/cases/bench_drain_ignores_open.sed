# rtl/rx_packet.sv: the drains test the free count as soon as a flush falls, while the FIFO's write side is still closed; the islands run must fail
s/ && !flush && aud_wr_open;/ \&\& !flush;/
s/ && !flush && sdp_wr_open;/ \&\& !flush;/
