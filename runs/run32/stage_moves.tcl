# Cells that the global-route stage moved more than 20 um from the tree
# stage's places, and the fullest 100 um windows of the core at each stage
# (run 32's record). Usage: openroad -no_init -exit stage_moves.tcl with
# BUILD set to the build folder of the run.
set build $::env(BUILD)
set cts [odb::dbDatabase_create]
odb::read_db $cts $build/cts/4_cts.odb
set places [dict create]
foreach inst [[[$cts getChip] getBlock] getInsts] { dict set places [$inst getName] [$inst getLocation] }

read_db $build/grt/5_1_grt.odb
set moves {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
  if {$moved > 20} {
    lappend moves [list $moved $name [[$inst getMaster] getName] \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
puts "cells moved more than 20 um from 4_cts.odb to 5_1_grt.odb: [llength $moves]"
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 29] {
  puts [format "%6.1f um  %-40s %-16s (%.0f, %.0f) to (%.0f, %.0f)" {*}$move]
}

# Standard-cell area in 100 um windows, by the cells' origins
foreach file [list $build/place/3_3_place_gp.odb $build/place/3_place.odb $build/cts/4_cts.odb $build/grt/5_1_grt.odb] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set area [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict incr area "[expr {int($x / 100000)}],[expr {int($y / 100000)}]" [expr {[$master getWidth] * [$master getHeight]}]
  }
  set full {}
  dict for {window value} $area {
    set used [expr {$value / 1e6 / 1e4}]
    if {$used > 0.85} { lappend full [list $window [format %.2f $used]] }
  }
  puts "[file tail $file]: [llength $full] windows over 85% (column,row of 100 um): [lsort -decreasing -index 1 $full]"
}
