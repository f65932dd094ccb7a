# ECO result checks on a routed ECO database that must fail them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_procs.tcl

# The extraction before run 8's ECO, from its log
set before [dict create setup 0.21 hold -0.27]
set after [eco_settle $::env(RESULTS_DIR)/5_4_eco_routed.odb 3]
set antennas [check_antennas]
eco_accept $before $after 3 [eco_route_violations $::env(REPORTS_DIR)/5_eco_drc.rpt] $antennas $antennas
