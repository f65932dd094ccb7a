# clk_link skew trim on the routed block (ECO)
#
# The tree stage balances clk_link on placement estimates, which draw each
# clock wire as a straight line. Where a wire goes round the SRAM rows the
# routed delay is larger: on run 25's trial routing, the nets from the level-3
# buffers in channel A to u_steer's gated groups south of the east SRAM
# column were routed 1.5 mm long against 0.9 mm estimated, and those groups
# arrived 0.13 ns later than after the tree (2.653 ns at the slow corner),
# while the capture registers at the west end of channel A arrived 0.14 ns
# earlier (1.833 ns), for a skew of 0.820 ns against the limit of 0.6 ns.
#
# Buffers cannot make the late sinks earlier, so the early ones are delayed:
# each subtree of the clock whose sinks all arrive more than trim_skew before
# the latest sink gets a chain of buffers at its input, placed at that input,
# until its earliest sink is no longer that early, as long as its latest sink
# stays trim_guard before the latest sink of the clock. An early register
# whose leaf also drives sinks that are not early gets the chain at its own
# clock pin, shared with the early pins of the same leaf. Arrivals are the
# late rising arrivals at the slow corner on the extracted wires; a new
# buffer's nets have no extracted wire until the ECO's next extraction, and
# each stands at the pin that it drives.
#
# Sinks, as in the project's clock check: the registers of clk_link and the
# SRAMs' B_CLK pins.
#
# A buffer takes its load pin off a net whose extracted wire then no longer
# reaches all its pins, so the net's other loads read up to 0.04 ns early
# until the next extraction (run 25's trial routing); they are not acted
# on. Their real change is that of the pin capacitance, a buf_4's input in
# place of a buf_16's, flop's or gate's. The floor keeps 0.05 ns of the
# limit for it.

set ::trim_skew 0.55
set ::trim_guard 0.02
set ::trim_chain_limit 4

proc trim_arrival {pin} {
  # Brings the arrivals up to date after an edit
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# The cell that drives a pin's net, or "" where a port or nothing drives it
proc trim_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $other]
  }
  return ""
}

# The clock input of a clock buffer, inverter or gate, or ""
proc trim_clock_input {cell} {
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $other lib_pin_name] in {A CLK}} { return $other }
  }
  return ""
}

proc trim_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_trim {} {
  global trim_skew trim_guard trim_chain_limit
  set block [ord::get_db_block]

  # Sinks and their arrivals
  set sinks {}
  foreach pin [get_pins [all_registers -clock clk_link -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "B_CLK"} continue
    set arrival [trim_arrival $pin]
    if {$arrival eq ""} { error "clock trim: [get_full_name $pin] has no clk_link arrival" }
    lappend sinks [list $pin $arrival]
  }
  if {![llength $sinks]} { error "clock trim: clk_link has no sinks" }
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set floor [expr {$latest - $trim_skew}]
  set ceiling [expr {$latest - $trim_guard}]
  puts [format "clock trim: clk_link %d sinks, %.3f to %.3f ns (skew %.3f), floor %.3f ns" \
    [llength $sinks] $earliest $latest [expr {$latest - $earliest}] $floor]

  # Each tree cell above a sink: its clock input, its parent, and the
  # earliest and latest sink below it
  set cells [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival
    set cell [trim_driver $pin]
    set seen {}
    while {$cell ne ""} {
      set name [get_full_name $cell]
      if {$name in $seen} break
      lappend seen $name
      if {![dict exists $cells $name]} {
        set input [trim_clock_input $cell]
        set up [expr {$input eq "" ? "" : [trim_driver $input]}]
        dict set cells $name [dict create input $input parent [expr {$up eq "" ? "" : [get_full_name $up]}] \
          low $arrival low_pin $pin high $arrival high_pin $pin]
      }
      set entry [dict get $cells $name]
      if {$arrival < [dict get $entry low]} { dict set entry low $arrival; dict set entry low_pin $pin }
      if {$arrival > [dict get $entry high]} { dict set entry high $arrival; dict set entry high_pin $pin }
      dict set cells $name $entry
      if {[dict get $entry input] eq ""} break
      set cell [trim_driver [dict get $entry input]]
    }
  }

  # Trim points: the highest cells whose sinks are all early, and early
  # sinks whose leaf is not wholly early, grouped by leaf net
  set points {}
  dict for {name entry} $cells {
    if {[dict get $entry high] >= $floor || [dict get $entry input] eq ""} continue
    set up [dict get $entry parent]
    if {$up ne "" && [dict exists $cells $up] && [dict get $cells $up high] < $floor} continue
    lappend points [list [list [dict get $entry input]] [dict get $entry low_pin] [dict get $entry high_pin]]
  }
  set by_net [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival
    if {$arrival >= $floor} continue
    set leaf [trim_driver $pin]
    if {$leaf ne "" && [dict get $cells [get_full_name $leaf] high] < $floor} continue
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $sink
  }
  dict for {net members} $by_net {
    set ordered [lsort -real -index 1 $members]
    lappend points [list [lmap member $members {lindex $member 0}] [lindex $ordered 0 0] [lindex $ordered end 0]]
  }

  # Chains of buffers at each point, read again after each buffer through
  # the earliest and the latest sink below the point. A buffer that the
  # last step says would take the latest sink past the ceiling is not added.
  set count 0
  set trimmed 0
  foreach point $points {
    lassign $point loads low_pin high_pin
    set location [trim_location [lindex $loads 0]]
    set label [get_full_name [lindex $loads 0]]
    set low_start [trim_arrival $low_pin]
    set high_start [trim_arrival $high_pin]
    set low_now $low_start
    set high_now $high_start
    set step 0.15
    set chain 0
    while {$low_now < $floor && $chain < $trim_chain_limit && $high_now + $step <= $ceiling} {
      set cell [expr {[llength $loads] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      set net [get_nets -of_objects [lindex $loads 0]]
      incr count
      set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
        -buffer_name eco_clktrim_buf -net_name eco_clktrim_net]
      if {$buffer eq "" || $buffer eq "NULL"} { error "clock trim: insert_buffer made no buffer at $label" }
      incr chain
      set low_next [trim_arrival $low_pin]
      set high_next [trim_arrival $high_pin]
      set step [expr {max(0.05, $high_next - $high_now)}]
      set low_now $low_next
      set high_now $high_next
      # The next buffer goes ahead of this one
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
    }
    if {$chain} { incr trimmed }
    puts [format "clock trim: %s: %.3f-%.3f to %.3f-%.3f ns with %d buffers" \
      $label $low_start $high_start $low_now $high_now $chain]
  }
  puts "clock trim: $count buffers at $trimmed of [llength $points] points"
  return $count
}
