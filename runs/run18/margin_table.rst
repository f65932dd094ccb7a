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
     - 0.260
     - 0.000
     - -0.048
     - +0.129
     - +0.000
     - -0.012
     - 0
     - 2
   * - cts
     - placement estimate
     - 0.256
     - 0.000
     - 0.051
     - +0.132
     - +0.000
     - -0.112
     - 0
     - 2
   * - grt
     - global-route estimate
     - 0.179
     - 0.000
     - 0.023
     - +0.209
     - +0.000
     - -0.084
     - 0
     - 2
   * - route
     - OpenRCX
     - -0.011
     - -0.011
     - -0.066
     - +0.399
     - +0.011
     - +0.006
     - 0
     - 0
   * - sign-off
     - SPEF slow_1p08V_125C.spef on 6_final.odb
     - 0.388
     - 0.000
     - -0.060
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
     - 2.672
     - 0.639
     - 1.200
     - 0.299
     - +0.146
     - +0.254
   * - grt
     - 2.506
     - 0.616
     - 1.071
     - 0.251
     - +0.312
     - +0.383
   * - route
     - 2.822
     - 0.915
     - 1.455
     - 0.555
     - -0.004
     - -0.001
   * - final
     - 2.818
     - 0.906
     - 1.454
     - 0.549
     - +0.000
     - +0.000
