.. list-table:: clk_link margins by stage, setup at the slow corner and hold at the fast corner
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Setup WNS shift (ns)
     - Setup TNS shift (ns)
     - Hold WNS shift (ns)
     - Setup met, failing at sign-off
     - Hold met, failing at sign-off
   * - place
     - placement estimate, ideal clocks
     - 0.911
     - 0.000
     - -0.026
     - -0.804
     - +0.000
     - +0.039
     - 0
     - 0
   * - cts
     - placement estimate
     - 0.323
     - 0.000
     - 0.085
     - -0.215
     - +0.000
     - -0.073
     - 0
     - 0
   * - grt
     - global-route estimate
     - 0.228
     - 0.000
     - 0.076
     - -0.121
     - +0.000
     - -0.063
     - 0
     - 0
   * - route
     - OpenRCX
     - 0.107
     - 0.000
     - 0.012
     - +0.000
     - +0.000
     - +0.000
     - 0
     - 0
   * - sign-off
     - SPEF slow_1p08V_125C.spef on 6_final.odb
     - 0.107
     - 0.000
     - 0.012
     - reference
     -
     -
     -
     -

.. list-table:: clk_link insertion and skew by stage
   :header-rows: 1

   * - Stage
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast insertion (ns)
     - Fast skew (ns)
     - Slow insertion shift to final (ns)
     - Fast insertion shift to final (ns)
   * - cts
     - 2.352
     - 0.540
     - 1.079
     - 0.270
     - -0.102
     - +0.021
   * - grt
     - 2.170
     - 0.467
     - 0.943
     - 0.236
     - +0.080
     - +0.157
   * - route
     - 2.250
     - 0.458
     - 1.100
     - 0.227
     - +0.000
     - +0.000
   * - final
     - 2.250
     - 0.458
     - 1.100
     - 0.227
     - +0.000
     - +0.000
