# After the clock tree: constraints with the tree's arrivals, then repair

source $::env(PROJECT_DIR)/flow/clock_root.tcl

# The port budgets follow the mean arrival of each clock once the tree exists
set ::clock_tree_built 1
read_sdc $::env(H2DP_SDC)

source $::env(PROJECT_DIR)/flow/clock_reparent.tcl
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
source $::env(PROJECT_DIR)/flow/clock_sram_sinks.tcl
source $::env(PROJECT_DIR)/flow/clock_detour.tcl

# Stage margin at the clock tree
set ::env(SETUP_SLACK_MARGIN) 0.3
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
estimate_parasitics -placement

# The flow's constraints leave scan_en free, so its fanout of every flop is
# buffered now, on placement estimates
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing_helper -setup

# Hold repair alone may use the delay cells
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
