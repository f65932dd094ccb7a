stage,parasitics,setup_endpoints,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_wns_shift_ns,setup_tns_shift_ns,hold_wns_shift_ns,setup_lost,hold_lost
place,"placement estimate, ideal clocks",8542,0.911,0,-0.026,-0.804,0,0.039,0,0
cts,placement estimate,8583,0.323,0,0.085,-0.215,0,-0.073,0,0
grt,global-route estimate,8583,0.228,0,0.076,-0.121,0,-0.063,0,0
route,OpenRCX,8583,0.107,0,0.012,0.000,0,0.000,0,0
sign-off,SPEF slow_1p08V_125C.spef on 6_final.odb,8583,0.107,0,0.012,0.000,0,0.000,0,0
