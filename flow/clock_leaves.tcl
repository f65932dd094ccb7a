# Register clock pins over the slew limit, or far from their driver, get a
# buffer of their own
#
# Sign-off holds register clock pins to 150 ps at the typical corner. The
# slow corner reads about 1.2 times the typical slew, and these are
# placement estimates, so 150 ps at the slow corner leaves a margin. The
# buffers go in here, ahead of hold repair, because a clock buffer added
# after it moves the latency that hold was repaired against (run 10's ECO
# left -0.095 ns at scan inputs behind such a buffer).

set leaf_limit 0.150
set leaf_groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $leaf_limit} continue
  set net [get_nets -of_objects $pin]
  if {![llength $net]} continue
  dict lappend leaf_groups [get_full_name $net] $pin
}

# Pins far from their driver join them whatever the estimate reads, since
# the estimate of a long leaf wire can be far too low: run 15's
# u_packet/sdp_wr_data[16], 665 um from its driver, read 88 ps here and
# 214 ps at sign-off, and run 17's u_steer/queue[638], 930 um away, 140 ps
# here and 220 ps. clk_link pins join only beyond 600 um, because at 400 um
# the buffers' delay took the tree past its skew limit (run 15's placement:
# 0.608 ns against 0.540 ns without them). The distance carries the detour
# round any SRAM that the straight line crosses (clock_reparent.tcl): run 18's
# u_steer/queue[655], 218 um from its driver across the video1 SRAM, saw
# 284 ps at sign-off.
set leaf_far 400.0
set leaf_far_link 600.0
set leaf_far_pins 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [get_pins -hierarchical */CLK] {
  set reach [expr {"clk_link" in [lmap clock [get_property $pin clocks] {get_property $clock name}] ? $leaf_far_link : $leaf_far}]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set name [get_full_name $net]
  if {[dict exists $leaf_groups $name] && $pin in [dict get $leaf_groups $name]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  if {[lindex [reparent_distance $dx $dy $x $y] 0] / double($dbu) <= $reach} continue
  dict lappend leaf_groups $name $pin
  incr leaf_far_pins
}
puts "clock leaves: $leaf_far_pins register clock pins far from their driver (clk_rx over [expr {round($leaf_far)}] um, clk_link over [expr {round($leaf_far_link)}] um)"

# Pins of one net more than 100 um apart get a buffer each: at the mean of
# two registers 1,900 um apart, one buffer left both on 950 um wires (run 14's
# trial K, the latest clk_link register by 0.1 ns)
set leaf_buffers 0
set leaf_reach 100.0
dict for {name pins} $leaf_groups {
  set clusters {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cx cy members
      if {abs($cx - $x) + abs($cy - $y) <= $leaf_reach} {
        lset clusters $index 2 [concat $members [list [list $pin $x $y]]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend clusters [list $x $y [list [list $pin $x $y]]] }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set cluster_pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set worst [tcl::mathfunc::max {*}[lmap pin $cluster_pins {get_property $pin slew_max}]]
    incr leaf_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $cluster_pins -location [list $x $y] \
      -buffer_name clkleaf_buf_$leaf_buffers -net_name clkleaf_net_$leaf_buffers
    puts [format "clock leaves: %s, %d loads up to %.0f ps, buffer at %.1f %.1f um" $name [llength $cluster_pins] \
      [expr {$worst * 1000}] $x $y]
  }
}
puts "clock leaves: $leaf_buffers buffers for register clock pins over [expr {round($leaf_limit * 1000)}] ps or far from their driver"
