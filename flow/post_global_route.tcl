# Global route post-hook: SRAM pin diodes for the nets that the stage's repair
# made. A buffer that repair puts at an SRAM input, or on a net that an SRAM
# output drives, leaves a pin without a diode beside it; such pins get one
# here, and the nets that legalization moves are routed again.
source $::env(PROJECT_DIR)/flow/plan.tcl
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
global_route -start_incremental
if {[macro_pin_diodes sg13g2_antennanp $plan::pin_halo 30.0]} {
  detailed_placement
  global_connect
}
global_route -end_incremental
