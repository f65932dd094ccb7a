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
     - 0.574
     - 0.000
     - -0.089
     - -0.361
     - +0.000
     - +0.134
     - 0
     - 0
   * - cts
     - placement estimate
     - 0.475
     - 0.000
     - 0.084
     - -0.263
     - +0.000
     - -0.039
     - 0
     - 0
   * - grt
     - global-route estimate
     - 0.235
     - 0.000
     - 0.100
     - -0.023
     - +0.000
     - -0.055
     - 0
     - 0
   * - route
     - OpenRCX
     - 0.215
     - 0.000
     - 0.051
     - -0.003
     - +0.000
     - -0.005
     - 0
     - 0
   * - sign-off
     - SPEF slow_1p08V_125C.spef on 6_final.odb
     - 0.212
     - 0.000
     - 0.045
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
     - 2.378
     - 0.503
     - 1.098
     - 0.265
     - +0.039
     - +0.066
   * - grt
     - 2.191
     - 0.406
     - 0.955
     - 0.211
     - +0.226
     - +0.209
   * - route
     - 2.423
     - 0.675
     - 1.166
     - 0.354
     - -0.006
     - -0.002
   * - final
     - 2.417
     - 0.673
     - 1.164
     - 0.350
     - +0.000
     - +0.000
