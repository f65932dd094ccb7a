# Clock gates whose registers are spread over the die get a copy per region
#
# The tree builder pads every branch of clk_link to its deepest one, and on
# run 13's trial J that was the gated tree of u_steer/g_group[0], whose 192
# registers spread from x = 891 to 2,376 um: 1.0 ns from the gate to the
# farthest flop, behind a gate of drive 1. Each copy shares the enable, test
# enable and clock of the gate and drives the registers of one region, so
# that the builder starts each gated tree next to its registers.

# Hooks are sourced inside a procedure, so the settings that the procedures
# below read are global
set ::split_span 500.0
# Only clk_link, whose insertion and skew are limited. With the gates of
# clk_rx split too, trial K2 took 182 hold buffers at global route (run 14,
# 5) and ended it at -0.837 ns on u_packet's audio write data, which run 14
# met
set ::split_clocks {clk_link}
set ::split_min_loads 16
set split_gates 0
set split_copies 0
set ::split_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block [ord::get_db_block]

proc split_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($::split_dbu)}] [expr {$y / double($::split_dbu)}]]
}

proc split_box {loads} {
  set xs [lmap load $loads {lindex [split_point $load] 0}]
  set ys [lmap load $loads {lindex [split_point $load] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halve along the longer side at the median until each part is small. A
# part of few loads is still halved while it spans too far: on run 22's
# placement the 16 westernmost registers of u_sdp's audio gate lay from the
# north edge to the south edge (2,820 um), and the gate kept for them took
# clk_link's insertion after the tree to 3.048 ns.
proc split_regions {loads} {
  lassign [split_box $loads] x0 y0 x1 y1
  if {($x1 - $x0) + ($y1 - $y0) <= $::split_span || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [split_point $load] $axis] $load}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_regions $low] [split_regions $high]]
}

proc split_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [split_point $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $loads] * $::split_dbu)}] [expr {int($sum_y / [llength $loads] * $::split_dbu)}]]
}

set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {sg13g2_slgcp_*}]

# The clock port that a net comes from, through buffers and gates
proc split_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {A CLK} {
        set term [[$iterm getInst] findITerm $input]
        if {$term ne "NULL"} { set next [$term getNet] }
      }
    }
    set net $next
  }
  return ""
}

foreach entry $gates {
  set gate [lindex $entry 1]
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {[split_source [[$gate findITerm CLK] getNet]] ni $::split_clocks} continue
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] < $::split_min_loads} continue
  lassign [split_box $loads] x0 y0 x1 y1
  set span [expr {($x1 - $x0) + ($y1 - $y0)}]
  if {$span <= $::split_span} continue

  set regions [split_regions $loads]
  if {[llength $regions] < 2} continue
  incr split_gates
  set name [$gate getName]
  set base [regsub {/u_cell$} $name ""]
  puts [format "clock gate split: %s, %d loads over %.0f um, %d regions" $name [llength $loads] $span [llength $regions]]

  # The first region keeps the gate, each other one gets a copy. Copies and
  # their nets sit in the top module, like the tree's own buffers, so their
  # names carry no hierarchy separator: a name under a module's path is not
  # found when a SPEF is read back, and run 15's ECO found 90 nets at the
  # copies only partly extracted.
  $gate setLocation {*}[split_centre [lindex $regions 0]]
  set flat [regsub -all {[^A-Za-z0-9_]+} $base _]
  set flat_net [regsub -all {[^A-Za-z0-9_]+} [$output getName] _]
  set index 0
  foreach region [lrange $regions 1 end] {
    incr index
    incr split_copies
    set copy [odb::dbInst_create $block [$gate getMaster] "${flat}_copy_$index"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set copy_net [odb::dbNet_create $block "${flat_net}_copy_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $region {
      $load disconnect
      $load connect $copy_net
    }
    $copy setLocation {*}[split_centre $region]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gate split: $split_gates gates, $split_copies copies"
if {$split_copies} { detailed_placement }
