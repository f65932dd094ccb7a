# ECO on the routed database: setup and hold repair on extracted parasitics
#
# Reads 5_route_pre_eco.odb, repairs with OpenRCX parasitics, legalizes only
# the new and resized cells, routes the whole block again, globally and in
# detail, and writes 5_route.odb for the finishing stage.

source $::env(SCRIPTS_DIR)/load.tcl
# The placement stage's constraints have port budgets without a reference
# register; the budgets are set again on the routed tree once it is extracted
# (OpenSTA can't replace an input delay that has a reference pin)
load_design 5_route_pre_eco.odb 3_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/leaf_buffers.tcl

# Where every cell stands, and what every net joins, before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set joined [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set joined [$net getName] [eco_pins $net] }
}

set before_eco [eco_extract 5_4_eco_before $::env(RESULTS_DIR)/5_route_pre_eco.odb]
if {[llength [dict get $before_eco unordered]] || [llength [dict get $before_eco partial]]} {
  error "eco: extraction of the routed block cannot order [dict get $before_eco unordered]\
    and only partly reaches [dict get $before_eco partial]"
}
# Port budgets follow the mean clock arrival of the routed tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(H2DP_SDC)
set_propagated_clock [all_clocks]
dict set before_eco setup [worst_slack -max]
dict set before_eco hold [worst_slack -min]
puts "eco: port budgets on the routed tree: worst slack setup [format %.3f [dict get $before_eco setup]]\
  hold [format %.3f [dict get $before_eco hold]] ns"

# Register clock pins and load pins over their slew limit on the extracted
# block, read before any repair: in run 21's second pass the same reading
# after repair_design found no load pin, where the extraction of the pass
# before had run 20's slew pin at 0.634 ns and so did the probe of this
# state. 170 ps at the slow corner is about 140 ps at the typical one, where
# sign-off holds register clock pins to 150 ps.
set slow_clock_groups [slow_clock_pins 0.170]
set slow_load_groups [eco_slow_loads]
set slow_driver_nets [eco_slow_driver_nets]

# The route report of the database this pass starts from: the detailed
# route's for the first pass, the previous pass's for a later one
set route_drc $::env(REPORTS_DIR)/5_eco_start_drc.rpt
set violations_before [eco_route_violations $route_drc]
set antennas_before [check_antennas]

remove_fillers
global_route -start_incremental

# Each group of them gets a buffer beside it, ahead of hold repair so that
# it sees the new clock latency. The tree stage judges clock pins on
# placement estimates, which passed run 19's u_steer/queue[660] where
# sign-off read 229.66 ps; repair_design found run 20's B_ADDR[2] of the
# video3 SRAM in both passes and inserted nothing.
set leaf_count [leaf_buffers $slow_clock_groups sg13g2_buf_8 100.0 eco_clkleaf "eco: clock leaf"]
puts "eco: $leaf_count leaf buffers for register clock pins over 170 ps at the slow corner"
# A net whose driver is over its slew limit as well gets its buffer beside
# the driver: in run 27, u_packet/_3361_ (a221oi_1) drove 710 um of wire
# round a crowded corner to one load 218 um away, and a buffer beside that
# load left the wire on the driver (2.684 ns against 2.507 ns at sign-off).
# With a buf_4 beside the driver instead, a trial on run 27's routed block
# routed without violation, and its extraction, which reached only part of
# 79 nets, read no slew violation. The flow has not run this rule yet.
set slow_at_loads [dict create]
foreach name [dict keys $slow_load_groups] {
  if {$name ni $slow_driver_nets} { dict set slow_at_loads $name [dict get $slow_load_groups $name] }
}
set slew_count [leaf_buffers $slow_at_loads sg13g2_buf_4 100.0 eco_slewbuf "eco: slow load"]
incr slew_count [eco_driver_buffers [lsort -unique $slow_driver_nets] sg13g2_buf_4 eco_drvbuf "eco: slow driver"]
puts "eco: $slew_count buffers for nets with pins over their slew limit at the slow corner"

# clk_link's early sinks delayed on the extracted wires (flow/clock_trim.tcl),
# ahead of timing repair, which then sees the new clock arrivals
source $::env(PROJECT_DIR)/flow/clock_trim.tcl
set trim_count [clock_trim]
puts "eco: $trim_count clock trim buffers for clk_link's skew"

# Slew and load, with the nets that are over the fanout limit only by their
# antenna diodes kept out
set diode_nets [eco_diode_fanout_nets 8 sg13g2_antennanp]
puts "eco: [llength $diode_nets] nets over the fanout limit only by antenna diodes, kept out of repair_design"
foreach net $diode_nets { $net setDoNotTouch 1 }
repair_design -verbose -cap_margin 10 -slew_margin 10
foreach net $diode_nets { $net setDoNotTouch 0 }
eco_split_loads sg13g2_buf_8

# Setup by sizing alone: a buffer that repair inserts has no extracted wire
# until the next extraction, so its effect would be read on no wire at all;
# a resized cell keeps its nets and their extracted wires. Run 9's worst
# path drove 0.19 pF through buf_1 stages.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
unset_dont_use $::env(HOLD_BUFFER_CELLS)
# Hold repair gets a bounded number of passes (run 4's took 29 minutes on
# global-route parasitics)
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin 0.05 -max_iterations 300 -verbose
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { dict set hold_cells [$inst getName] 1 }
}
puts "eco: [dict size $hold_cells] cells added by hold repair"
set_dont_use $::env(DONT_USE_CELLS)

# Diodes for the SRAM pins and SRAM-driven gates of nets that the repairs
# above made (flow/macro_diodes.tcl); they are new cells, legalized and
# routed below like the buffers. A pin counts as served by a diode of its net
# within 50 um here, not the 30 um of the first insertion: on run 29's
# detailed route the first insertion's diodes of 49 SRAM inputs stood 30 to
# 45 um from their pins' places, where legalization had found free sites
# beside the crowded pin rows, and the ECO's pass added a second diode for
# each of them.
source $::env(PROJECT_DIR)/flow/plan.tcl
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
source $::env(PROJECT_DIR)/flow/eco_diodes.tcl
set before_diodes [dict create]
foreach inst [$block getInsts] { dict set before_diodes [$inst getName] 1 }
puts "eco: [macro_pin_diodes sg13g2_antennanp $plan::pin_halo 50.0] SRAM pin diodes added"
set new_diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $before_diodes [$inst getName]]} { lappend new_diodes [$inst getName] }
}
puts "eco: [eco_reuse_macro_diodes sg13g2_antennanp $new_diodes 30.0] of them replaced by diodes that their nets no longer need"

# The u_pixel_align region is lifted: detailed placement keeps every cell
# outside its group out of the region, and the cells that repair adds join
# no group, so they were legalized to the region's edge (up to 390 um from
# their pins on run 9's routed block) while their logic stayed inside
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "eco: region [$region getName] lifted ([llength [$group getInsts]] cells in its group)"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Only new and changed cells, and the placed cells near them, may move. With
# every other cell locked, legalization took new cells to free sites far
# away: on run 8's ECO a hold buffer on the u_pixel_align word path landed
# so far from its pins that a nor4_1 drove 0.30 pF (5.9 ns). Cells within
# eco_reach of a new or changed cell may shift to make room; their nets are
# rerouted below like those of the new cells.
set eco_reach 12.0
set bin_size 24.0
set dbu [$block getDbUnitsPerMicron]
proc eco_near_change {bins x y reach bin_size} {
  set bx [expr {int($x / $bin_size)}]
  set by [expr {int($y / $bin_size)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        lassign $point px py
        if {abs($px - $x) <= $reach && abs($py - $y) <= $reach} { return 1 }
      }
    }
  }
  return 0
}

# A bounded pass (ECO_BOUNDED=1, run only after a rejected one) takes out
# again the hold buffers that legalization can place only far from where
# repair put them, with those that pushed a placed cell far, and legalizes
# the rest anew from repair's places. On run 19's routed block the band along
# the north edge was 79 to 95% full, and legalizing 201 hold buffers there
# moved a placed nand2_1 88 um and took setup to -1.252 ns, so the pass was
# rejected; the bounded pass kept 133 of them (+0.115 / -0.058 ns). A first
# pass is not bounded, since run 20's pushed 17 placed cells more than 40 um
# and still kept setup at +0.352 ns. A hold miss that stays is left to the
# next pass or listed.
set bounded [expr {[info exists ::env(ECO_BOUNDED)] && $::env(ECO_BOUNDED)}]
set move_limit 25.0
set at_repair [dict create]
foreach inst [$block getInsts] { dict set at_repair [$inst getName] [$inst getLocation] }
for {set round 1} {1} {incr round} {
  set changed_at [dict create]
  set changed_bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict set changed_at $name [list $x $y]
    set bx [expr {int($x / $dbu / $bin_size)}]
    set by [expr {int($y / $dbu / $bin_size)}]
    dict lappend changed_bins "$bx,$by" [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set kept {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed_at $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {[eco_near_change $changed_bins [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $eco_reach $bin_size]} {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  puts "eco: round $round: [dict size $changed_at] new or changed cells, $freed placed cells beside them free to move"
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }

  # Moves against repair's places, of new and freed cells alike
  set worst 0
  set worst_name ""
  set far {}
  set pushed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $at_repair $name]} continue
    lassign [$inst getLocation] x y
    lassign [dict get $at_repair $name] x0 y0
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$moved <= $move_limit} continue
    if {[dict exists $changed_at $name]} {
      if {$moved > $worst} {
        set worst $moved
        set worst_name $name
      }
      lappend far $name
      puts "eco: $name ([[$inst getMaster] getName]) legalized [format %.1f $moved] um from where repair put it"
    } else {
      lappend pushed [list $name $x0 $y0]
      puts "eco: placed cell $name pushed [format %.1f $moved] um"
    }
  }
  puts "eco: round $round: largest move of a new or changed cell [format %.1f $worst] um ($worst_name),\
    [llength $far] new or changed and [llength $pushed] placed cells moved more than $move_limit um"
  if {!$bounded || (![llength $far] && ![llength $pushed])} break

  # New hold buffers that moved far, or that stand within reach of a pushed
  # cell's place
  set dropped {}
  foreach name [dict keys $changed_at] {
    if {![dict exists $hold_cells $name]} continue
    set drop [expr {$name in $far}]
    lassign [dict get $at_repair $name] hx hy
    foreach entry $pushed {
      lassign $entry - px py
      if {abs($hx - $px) / double($dbu) <= 2 * $eco_reach && abs($hy - $py) / double($dbu) <= 2 * $eco_reach} { set drop 1 }
    }
    if {$drop} { lappend dropped $name }
  }
  if {![llength $dropped] || $round == 4} {
    puts "eco: round $round: [llength $dropped] hold buffers to drop, legalization kept as it is"
    break
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $at_repair $name]} { $inst setLocation {*}[dict get $at_repair $name] }
  }
  remove_buffers {*}$dropped
  puts "eco: round $round: [llength $dropped] hold buffers dropped ([lrange $dropped 0 9])"
}

# Nets on any cell that is new, moved or resized, which the incremental
# global route routes again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# and nets whose pins changed without a cell moving: pin swaps, and loads
# taken over by a new buffer
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $joined $name] || [dict get $joined $name] ne [eco_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets whose pins changed or moved"
set touched_clocks [lmap net [dict values $touched] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net getName
}]
puts "eco: clock nets among them: [llength $touched_clocks] ([lrange $touched_clocks 0 9])"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The whole block is routed again, globally and in detail, as the route
# stages route it. The incremental global route above gives the changed nets
# guides on a grid that holds no other net's usage (a fresh session's
# -start_incremental starts from an empty grid), so those guides ran through
# full regions: run 29's incremental detailed route of 1,612 nets among the
# kept wires ended 30 iterations (about five hours) at 28 violations where
# the pass had pushed placed cells up to 195 um, and run 31's full detailed
# route on the same guides stood at 224 violations after 12 iterations
# (about 2 h 15 min), where the route stage's full route of the block before
# the ECO was clean after 10 iterations (36 minutes). The other wires go only
# after the incremental global route: destroyed before it, in run 30, that
# route legalized all 82,831 cells again and stopped on GRT-0232. A full
# route also leaves no kept wire that extraction cannot read: the
# incremental router rewrote double-width wires of untouched neighbours so
# that extraction could not order them (run 13's trial), and the router
# stops on DRT-1010 at a diagonal segment of a kept wire.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: wires of $destroyed more nets destroyed, the block is routed again"
source $::env(PROJECT_DIR)/flow/grt_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Antenna repair on the global route, as the global-route stage does it
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
puts "eco: [check_antennas] antenna violations on the global route after repair"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 30
set antennas_left [eco_antennas 4]
puts "eco: $antennas_left antenna violations after repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction after the ECO, which must order every net and reach all its
# pins (clk_link could not be ordered on run 7's copy; 84 trunk-rule clock
# nets were only partly reached on run 8's): failing nets are routed again
set after_eco [eco_settle $::env(RESULTS_DIR)/5_4_eco_routed.odb 5]
eco_accept $before_eco $after_eco $violations_before \
  [eco_route_violations $::env(REPORTS_DIR)/5_eco_drc.rpt] $antennas_before [check_antennas]

# What the kept result leaves for a further pass, on the extraction that
# eco_accept judged: the eco target runs another pass only while a slack is
# negative or a slew or capacitance limit is broken
set left [list setup [format %.4f [dict get $after_eco setup]] hold [format %.4f [dict get $after_eco hold]] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
set handle [open $::env(REPORTS_DIR)/5_4_eco_left.txt w]
puts $handle $left
close $handle
puts "eco: left for a further pass: $left"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
