stage,parasitics,setup_endpoints,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_wns_shift_ns,setup_tns_shift_ns,hold_wns_shift_ns,setup_lost,hold_lost
place,"placement estimate, ideal clocks",8542,0.260,0,-0.048,0.129,0,-0.012,0,2
cts,placement estimate,8588,0.256,0,0.051,0.132,0,-0.112,0,2
grt,global-route estimate,8588,0.179,0,0.023,0.209,0,-0.084,0,2
route,OpenRCX,8588,-0.011,-0.011,-0.066,0.399,0.011,0.006,0,0
sign-off,SPEF slow_1p08V_125C.spef on 6_final.odb,8588,0.388,0,-0.060,0.000,0,0.000,0,0
