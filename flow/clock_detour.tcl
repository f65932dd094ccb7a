# Clock buffers moved off the far side of an SRAM
#
# The tree builder places a buffer on the straight line between its driver
# and its loads, and a point that falls on an SRAM is legalised to the
# nearest edge of it. In run 17, u_video_fifo/delaybuf_35_clk_link stood at
# y = 1,166 um, above the video0 SRAM (y 1,019 to 1,156 um), while its driver
# and its loads stood in the channel below it, and the balancing chain that it
# fed to video0's B_CLK went up and down again: three buffers above, three
# below. The routed wires went round the SRAM's end, 0.182 pF routed against
# 0.050 pF estimated on one of them, and B_CLK's clock arrival grew by
# 0.325 ns from the tree to the routed block. The estimates that the tree is
# balanced on draw a straight line through the SRAM, so the detour shows only
# after routing.
#
# The clock buffers and inverters fall into groups joined by connections that
# cross no SRAM. A group that stands within a band beside one SRAM, and whose
# other connections (its driver, its loads outside the group) all cross that
# one SRAM, is mirrored to the SRAM's other side, keeping each buffer's x,
# where none of its connections crosses an SRAM any more and their length,
# detours included (clock_reparent.tcl's distance), falls by a fifth or more.
# A group with connections on both sides stays: on run 17's placement, moving
# each buffer to the median of its pins, trunk buffers among them (33 moves),
# took clk_link from 2.378 to 2.872 ns of insertion and from 0.503 to 0.989 ns
# of skew after the tree. The moves precede the far-pin leaf buffers and the
# repairs of the tree stage, and detailed placement legalises them.
#
# Needs clock_reparent.tcl's ::reparent_srams and reparent_distance.

set detour_dbu [[ord::get_db_block] getDbUnitsPerMicron]
# A moved buffer stands this far outside the SRAM (its halo is 2 um or more)
set detour_clear [expr {6 * $detour_dbu}]
# Only buffers parked beside an SRAM move: at most this far from its edge
set detour_band [expr {60 * $detour_dbu}]
set detour_group_limit 16
set detour_gain 0.8

proc detour_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# SRAM names in the order of ::reparent_srams
set detour_sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend detour_sram_names [$inst getName] }
}

# Clock buffers and inverters: one signal input, one output, both on clock
# nets; name -> {inst input output}
set detour_buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
  set in_net [[lindex $inputs 0] getNet]
  set out_net [[lindex $outputs 0] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  if {[$out_net getSigType] ne "CLOCK" || [$in_net getSigType] ne "CLOCK"} continue
  dict set detour_buffers [$inst getName] [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}

# Connectivity, fixed while buffers move: each buffer's driver and loads, as
# {name ""} for a clock buffer or {"" point} for any other pin
set ::detour_driver [dict create]
set ::detour_loads [dict create]
dict for {name entry} $detour_buffers {
  lassign $entry inst input output
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[$iterm getInst] getName]
    if {[dict exists $detour_buffers $load]} {
      lappend loads [list $load ""]
    } else {
      lappend loads [list "" [detour_point $iterm]]
    }
  }
  dict set ::detour_loads $name $loads
  set driver [list "" ""]
  foreach iterm [[$input getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] getName]
    if {[dict exists $detour_buffers $source]} {
      set driver [list $source ""]
    } else {
      set driver [list "" [detour_point $iterm]]
    }
  }
  foreach bterm [[$input getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] found bx by
    if {$found} { set driver [list "" [list $bx $by]] }
  }
  dict set ::detour_driver $name $driver
}
set ::detour_output [dict create]
dict for {name entry} $detour_buffers { dict set ::detour_output $name [lindex $entry 2] }

# A buffer's point, or an outside pin's, with the moves of this candidate
proc detour_where {end moves} {
  lassign $end name point
  if {$name eq ""} { return $point }
  lassign [detour_point [dict get $::detour_output $name]] x y
  if {[dict exists $moves $name]} { set y [expr {$y + [dict get $moves $name]}] }
  return [list $x $y]
}

# The SRAM that a point stands beside, within the band: {index side} or {}
proc detour_beside {x y band} {
  set index -1
  foreach box $::reparent_srams {
    incr index
    lassign $box left bottom right top
    if {$x < $left || $x > $right} continue
    if {$y >= $top && $y - $top <= $band} { return [list $index above] }
    if {$y <= $bottom && $bottom - $y <= $band} { return [list $index below] }
  }
  return {}
}

proc detour_inside {x y} {
  foreach box $::reparent_srams {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
  }
  return 0
}

# A candidate: the buffer and the buffers below it on the same side of the
# same SRAM, joined by connections that cross nothing, mirrored together.
# Returns {members moves crossings_before crossings_after before after} or {}.
proc detour_candidate {name band clear limit} {
  lassign [detour_point [dict get $::detour_output $name]] x y
  set beside [detour_beside $x $y $band]
  if {$beside eq ""} { return {} }
  lassign $beside index side
  lassign [lindex $::reparent_srams $index] left bottom right top
  set members [list $name]
  set queue [list $name]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set here [detour_where [list $current ""] {}]
    foreach load [dict get $::detour_loads $current] {
      set child [lindex $load 0]
      if {$child eq "" || $child in $members} continue
      set there [detour_where $load {}]
      if {[detour_beside {*}$there $band] ne $beside} continue
      if {[llength [lindex [reparent_distance {*}$here {*}$there] 2]] > 0} continue
      lappend members $child
      lappend queue $child
      if {[llength $members] > $limit} { return {} }
    }
  }
  set moves [dict create]
  foreach member $members {
    lassign [detour_where [list $member ""] {}] mx my
    if {$side eq "above"} {
      set target [expr {$bottom - $clear - ($my - $top)}]
    } else {
      set target [expr {$top + $clear + ($bottom - $my)}]
    }
    if {[detour_inside $mx $target]} { return {} }
    dict set moves $member [expr {$target - $my}]
  }
  # Every connection of the members: the first one's driver, each member's
  # loads (those between members move together)
  set edges [list [list [dict get $::detour_driver $name] [list $name ""]]]
  foreach member $members {
    foreach load [dict get $::detour_loads $member] {
      lappend edges [list [list $member ""] $load]
    }
  }
  set result {}
  foreach case [list [dict create] $moves] {
    set total 0
    set crossings 0
    foreach edge $edges {
      lassign $edge from to
      if {[lindex $from 1] eq "" && [lindex $from 0] eq ""} continue
      lassign [reparent_distance {*}[detour_where $from $case] {*}[detour_where $to $case]] distance detour crossed
      set total [expr {$total + $distance}]
      incr crossings [llength $crossed]
    }
    lappend result $total $crossings
  }
  lassign $result before crossings_before after crossings_after
  return [list $members $moves $crossings_before $crossings_after $before $after $index $side]
}

set detour_moved 0
set detour_group_count 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set candidates {}
  foreach name [lsort [dict keys $detour_buffers]] {
    set candidate [detour_candidate $name $detour_band $detour_clear $detour_group_limit]
    if {$candidate eq ""} continue
    lassign $candidate members moves crossings_before crossings_after before after
    if {$crossings_after >= $crossings_before || $after > $before * $detour_gain} continue
    lappend candidates [list [expr {$before - $after}] $name $candidate]
  }
  set taken {}
  set moved_now 0
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
    lassign [lindex $entry 2] members moves crossings_before crossings_after before after index side
    set overlap 0
    foreach member $members { if {$member in $taken} { set overlap 1 } }
    if {$overlap} continue
    lappend taken {*}$members
    dict for {member dy} $moves {
      set inst [lindex [dict get $detour_buffers $member] 0]
      lassign [$inst getLocation] ix iy
      $inst setLocation $ix [expr {$iy + $dy}]
      $inst setPlacementStatus PLACED
      incr detour_moved
    }
    incr detour_group_count
    incr moved_now
    puts [format "clock detour: pass %d, %s moved from %s to the other side of %s, crossings %d to %d, connections %.0f to %.0f um" \
      $pass [join $members " "] $side [lindex $detour_sram_names $index] $crossings_before $crossings_after \
      [expr {$before / double($detour_dbu)}] [expr {$after / double($detour_dbu)}]]
  }
  if {$moved_now == 0} break
}
puts "clock detour: $detour_moved clock buffers in $detour_group_count groups moved to the other side of an SRAM"

estimate_parasitics -placement
