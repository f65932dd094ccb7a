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
     - 1.102
     - 0.000
     - -0.090
     - -0.943
     - +0.000
     - +0.157
     - 0
     - 0
   * - cts
     - placement estimate
     - -0.580
     - -0.694
     - 0.051
     - +0.739
     - +0.694
     - +0.016
     - 0
     - 0
   * - grt
     - global-route estimate
     - 0.201
     - 0.000
     - 0.099
     - -0.041
     - +0.000
     - -0.032
     - 0
     - 0
   * - route
     - OpenRCX
     - 0.082
     - 0.000
     - 0.068
     - +0.077
     - +0.000
     - -0.001
     - 0
     - 0
   * - sign-off
     - SPEF slow_1p08V_125C.spef on 6_final.odb
     - 0.160
     - 0.000
     - 0.067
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
     - 3.326
     - 0.866
     - 1.372
     - 0.315
     - -0.416
     - -0.073
   * - grt
     - 3.314
     - 0.976
     - 1.312
     - 0.367
     - -0.404
     - -0.013
   * - route
     - 2.919
     - 0.766
     - 1.313
     - 0.312
     - -0.009
     - -0.014
   * - final
     - 2.910
     - 0.767
     - 1.299
     - 0.311
     - +0.000
     - +0.000
