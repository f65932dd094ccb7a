stage,parasitics,setup_endpoints,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_wns_shift_ns,setup_tns_shift_ns,hold_wns_shift_ns,setup_lost,hold_lost
place,"placement estimate, ideal clocks",8542,1.102,0,-0.090,-0.943,0,0.157,0,0
cts,placement estimate,8542,-0.580,-0.694,0.051,0.739,0.694,0.016,0,0
grt,global-route estimate,8542,0.201,0,0.099,-0.041,0,-0.032,0,0
route,OpenRCX,8542,0.082,0,0.068,0.077,0,-0.001,0,0
sign-off,SPEF slow_1p08V_125C.spef on 6_final.odb,8542,0.160,0,0.067,0.000,0,0.000,0,0
