# Trial, not in the flow: a buffer beside the driver of u_packet/_0895_ on run 27's final route (5_route.odb)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
set block [ord::get_db_block]
set before [eco_extract 5_9_trial_before $::env(RESULTS_DIR)/5_route.odb]
report_check_types -max_slew -violators
remove_fillers
global_route -start_incremental
set net [get_nets u_packet/_0895_]
set driver [get_pins u_packet/_3361_/Y]
set loads [get_pins -of_objects $net -filter "direction == input"]
lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
set dbu [$block getDbUnitsPerMicron]
set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
  -location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]] -buffer_name trial_drvbuf -net_name trial_drvnet]
set bname [get_full_name $buffer]
puts "trial: buffer $bname"
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq $bname || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
set dbinst [$block findInst $bname]
lassign [$dbinst getLocation] bx by
puts [format "trial: buffer placed at %.1f %.1f um" [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
foreach iterm [$dbinst getITerms] {
  set n [$iterm getNet]
  if {$n eq "NULL" || [$n isSpecial]} continue
  set wire [$n getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "trial: rerouting [$n getName]"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_trial_drc.rpt -verbose 1 -droute_end_iter 30
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_9_trial.odb
set after [eco_extract 5_9_trial_after $::env(RESULTS_DIR)/5_9_trial.odb]
report_check_types -max_slew -max_capacitance -violators
puts "trial: setup [worst_slack -max] hold [worst_slack -min]"
