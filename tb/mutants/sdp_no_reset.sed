# rtl/reset_sync.sv: release flop of link_sdp_rst_n (copy 2 of u_link_any_reset, the only one with 5 copies) stuck at 1; the resets run must fail
s/assign rst_n_out\[i\] = test_mode ? rst_n_in : stage3;/assign rst_n_out[i] = test_mode ? rst_n_in : (stage3 | (COPIES == 5 \&\& i == 2));/
