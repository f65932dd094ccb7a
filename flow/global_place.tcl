# Global placement hook

# Remove the regions (u_pixel_align, u_timing_crossing) now that global
# placement has used them.
# Buffers added by later repair belong to no group, and legalization kept
# them out of the region, far from the logic they drive (run 9's worst
# clk_rx path).
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Reset nets back to the resizer
foreach name $::reset_nets { unset_dont_touch [get_nets $name] }

# Port buffers come in after the grid, so they need their supplies
global_connect

# Channel cells become ordinary placed cells, so that repair can resize
# them and detailed placement can legalize them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains, now that the flops have places
source $::env(PROJECT_DIR)/flow/plan.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
global_connect
