# Far loads of the clock tree moved to the nearest branch of the same level
#
# The tree builder hangs some loads on a branch far from them: in run 7,
# clkbuf_leaf_228_clk_link_regs sat beside its flops at x = 789 um and was
# driven from clkbuf_6_32__f_clk_link_regs at x = 2,313 um, and 110 flops
# behind such wires saw up to 570 ps of clock slew at sign-off. Branches of
# one level of one tree have about the same latency, so a load over the
# reach from its driver moves to the nearest branch of that level that has
# room under the fanout limit and stands at most half as far away.
#
# A wire cannot cross an SRAM, which blocks Metal1 to Metal4, and in run 8
# the wires that went round a row end were 3 to 12 times their straight
# length. A load whose straight line from its driver crosses an SRAM is
# therefore far too, and every distance carries the detour to the nearer end
# of the SRAM that it crosses.

set reparent_reach [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set reparent_limit 8
set reparent_moved 0

# SRAM boxes, 1 um inside the outline, so that a line that ends on an SRAM
# pin (0.26 um deep) does not cross its own SRAM
set ::reparent_srams {}
set reparent_inset [expr {1 * [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::reparent_srams [list [expr {[$box xMin] + $reparent_inset}] [expr {[$box yMin] + $reparent_inset}] \
      [expr {[$box xMax] - $reparent_inset}] [expr {[$box yMax] - $reparent_inset}]]
  }
}

# Branch buffers by level and tree, from the tree builder's names
set branches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  # clkbuf_LEVEL_INDEX[_STAGE...][__f]_TREE; the stages of one branch are
  # repeaters in series, so only equal stages count as one level
  if {![regexp {^clkbuf_(\d+)_\d+((?:_\d+)*)_+(f_)?([^0-9].*)$} [$inst getName] - level stage final tree]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  dict lappend branches "$level $stage $final $tree" $inst
}

proc reparent_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Manhattan distance, plus twice the way out to the nearer end of any SRAM
# that the straight line crosses, or -1 with no crossing as the detour; the
# third element lists the indices of the SRAMs crossed
proc reparent_distance {x0 y0 x1 y1} {
  set detour -1
  set crossed {}
  set index -1
  foreach box $::reparent_srams {
    incr index
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    foreach start [list $x0 $y0] delta [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
        lower [list $left $bottom] upper [list $right $top] {
      if {$delta == 0} {
        if {$start <= $lower || $start >= $upper} { set high -1.0 }
        continue
      }
      set enter [expr {double($lower - $start) / $delta}]
      set leave [expr {double($upper - $start) / $delta}]
      if {$enter > $leave} { lassign [list $leave $enter] enter leave }
      set low [expr {max($low, $enter)}]
      set high [expr {min($high, $leave)}]
    }
    if {$low >= $high} continue
    lappend crossed $index
    set around_x [expr {min(min($x0, $x1) - $left, $right - max($x0, $x1))}]
    set around_y [expr {min(min($y0, $y1) - $bottom, $top - max($y0, $y1))}]
    set detour [expr {max($detour, 2 * max(0, $around_x, $around_y))}]
  }
  return [list [expr {abs($x1 - $x0) + abs($y1 - $y0) + max(0, $detour)}] $detour $crossed]
}

proc reparent_fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

dict for {key group} $branches {
  if {[llength $group] < 2} continue
  foreach driver $group {
    lassign [reparent_point [$driver findITerm X]] x0 y0
    set net [[$driver findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [reparent_point $iterm] x y
      lassign [reparent_distance $x0 $y0 $x $y] distance detour
      if {$distance <= $reparent_reach && $detour < 0} continue

      set best ""
      set best_distance [expr {$distance / 2}]
      foreach other $group {
        if {$other eq $driver || $other eq [$iterm getInst]} continue
        set other_net [[$other findITerm X] getNet]
        if {[reparent_fanout $other_net] >= $reparent_limit} continue
        lassign [reparent_point [$other findITerm X]] x1 y1
        set other_distance [lindex [reparent_distance $x1 $y1 $x $y] 0]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr reparent_moved
      puts [format "clock reparent: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
        [$driver getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
  }
}
puts "clock reparent: $reparent_moved loads moved to a nearer branch of their level"

# The moves are made in the database under the timer's placement parasitics,
# and the next insert_buffer stops on EST-0104 (inconsistent parasitics state)
# until they are estimated again, as in run 8's first tree
estimate_parasitics -placement
