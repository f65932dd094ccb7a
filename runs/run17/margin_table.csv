stage,parasitics,setup_endpoints,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_wns_shift_ns,setup_tns_shift_ns,hold_wns_shift_ns,setup_lost,hold_lost
place,"placement estimate, ideal clocks",8542,0.574,0,-0.089,-0.361,0,0.134,0,0
cts,placement estimate,8591,0.475,0,0.084,-0.263,0,-0.039,0,0
grt,global-route estimate,8591,0.235,0,0.100,-0.023,0,-0.055,0,0
route,OpenRCX,8591,0.215,0,0.051,-0.003,0,-0.005,0,0
sign-off,SPEF slow_1p08V_125C.spef on 6_final.odb,8591,0.212,0,0.045,0.000,0,0.000,0,0
