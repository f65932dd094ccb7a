# SRAM clock pins hung on the nearest leaf of their tree
#
# The tree builder balances each SRAM clock pin against the registers with a
# chain of delay buffers placed on the straight line from its branch, and on
# run 18's placement that line crossed two SRAMs: the video4 B_CLK chain ran
# from the channel above the audio SRAM to the one below video2, and was the
# latest sink after the tree (2.672 ns slow, skew 0.639 ns). A pin at the end
# of such a chain moves to the nearest ungated leaf of its clock whose wire
# to it crosses no SRAM and which has room under the fanout limit, and the
# chain that fed it is removed. Those leaves come ahead of the clock gates, so
# a pin hung there alone was 0.5 to 0.9 ns early (trial Y of run 18): a new
# chain of buffers right at the pin brings it to the mean arrival of its
# clock's registers.
#
# Needs clock_reparent.tcl's reparent_distance.

set sram_sink_limit 8
set sram_sink_moved 0
set sram_sink_removed 0

proc sram_sink_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sram_sink_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# The clock port that a net's tree starts from, or "" behind a clock gate
proc sram_sink_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [sram_sink_driver $net]
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc sram_sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Mean register arrival of each clock, the chains' target
estimate_parasitics -placement
sta::worst_slack_cmd max
proc sram_sink_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "clock SRAM sinks: no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}
set sram_sink_target [dict create]
foreach clock {clk_link clk_rx} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set total [expr {$total + [sram_sink_arrival $pin]}]
    incr count
  }
  dict set sram_sink_target $clock [expr {$total / $count}]
}
set sram_sink_pins {}

# Ungated leaf nets of each clock
set sram_sink_leaves [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(clk_link|clk_rx)$} [$inst getName] - clock]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [sram_sink_root $net] ne $clock} continue
  dict lappend sram_sink_leaves $clock $inst
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set clock [sram_sink_root [$pin getNet]]
    if {$clock eq "" || ![dict exists $sram_sink_leaves $clock]} continue

    # The chain of single-load delay buffers ahead of the pin
    set chain {}
    set net [$pin getNet]
    while {1} {
      set driver [sram_sink_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {![regexp {(^|/)delaybuf_\d+_} [$cell getName]] || [sram_sink_loads $net] != 1} break
      lappend chain $cell
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    if {![llength $chain]} continue

    lassign [sram_sink_point $pin] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $sram_sink_leaves $clock] {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[sram_sink_loads $leaf_net] >= $sram_sink_limit} continue
      lassign [reparent_distance {*}[sram_sink_point [$leaf findITerm X]] $x $y] distance detour
      if {$detour >= 0} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} continue

    $pin disconnect
    $pin connect [[$best findITerm X] getNet]
    incr sram_sink_moved
    # The new chain starts 10 um out from the pin, away from its SRAM
    set box [$inst getBBox]
    set step [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -10 : 10}]
    lappend sram_sink_pins [list [get_pins "[$inst getName]/$pin_name"] $clock $x $y $step]

    # Remove the chain from the pin upwards while a buffer drives nothing
    foreach cell $chain {
      set output [[$cell findITerm X] getNet]
      if {[sram_sink_loads $output] > 0} break
      foreach iterm [$cell getITerms] { $iterm disconnect }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr sram_sink_removed
    }
    puts [format "clock SRAM sinks: %s/%s from a chain of %d delay buffers to %s (%.0f um)" [$inst getName] $pin_name \
      [llength $chain] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}
puts "clock SRAM sinks: $sram_sink_moved SRAM clock pins moved to a leaf, $sram_sink_removed delay buffers removed"

# New chains: one buffer each, then as many more as its step in arrival
# gives to the target
set ::sram_sink_buffers 0
proc sram_sink_buffer {entry count} {
  lassign $entry pin clock x y step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    incr ::sram_sink_buffers
    set net [get_nets -of_objects $pin]
    set offset [expr {$step * (1 + [llength [dict get $::sram_sink_chain [get_full_name $pin]]])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]] \
      -buffer_name clksram_buf_$::sram_sink_buffers -net_name clksram_net_$::sram_sink_buffers
    dict lappend ::sram_sink_chain [get_full_name $pin] clksram_buf_$::sram_sink_buffers
  }
}
set ::sram_sink_chain [dict create]
estimate_parasitics -placement
sta::worst_slack_cmd max
set before [dict create]
foreach entry $sram_sink_pins {
  set pin [lindex $entry 0]
  dict set ::sram_sink_chain [get_full_name $pin] {}
  dict set before [get_full_name $pin] [sram_sink_arrival $pin]
  sram_sink_buffer $entry 1
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $sram_sink_pins {
  lassign $entry pin clock
  set name [get_full_name $pin]
  set arrival [sram_sink_arrival $pin]
  set gain [expr {max(0.02, $arrival - [dict get $before $name])}]
  set more [expr {max(0, min(8, round(([dict get $sram_sink_target $clock] - $arrival) / $gain)))}]
  sram_sink_buffer $entry $more
  puts [format "clock SRAM sinks: %s at %.3f ns on the leaf, %.3f ns with one buffer (target %.3f), %d more" $name \
    [dict get $before $name] $arrival [dict get $sram_sink_target $clock] $more]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $sram_sink_pins {
  set pin [lindex $entry 0]
  puts [format "clock SRAM sinks: %s at %.3f ns behind %d buffers" [get_full_name $pin] [sram_sink_arrival $pin] \
    [llength [dict get $::sram_sink_chain [get_full_name $pin]]]]
}
