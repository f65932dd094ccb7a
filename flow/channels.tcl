# Channel cells
#
# Capture flops of B_DOUT, write flops of A_DIN and A_ADDR, the enable
# gates of A_WEN, A_MEN, B_REN and B_MEN, and the tie cell of each tied pin
# sit in the rows next to their SRAM pin, in pin order. They are fixed
# through global placement, which pulls the logic that feeds them towards
# the channel ends, and released after it. They are not dont_touch, because
# the resizer then refuses to buffer any net that reaches them. This runs
# after the macro placer, which refuses fixed cells inside its area.
#
# The clock gate of the write flops joins them at their mean pin position.
# Left to the placer, it went behind the SRAM row in run 8, and its gated
# tree then went round the row end to reach the channel (813 ps of leaf
# slew on bank 2).

source $::env(PROJECT_DIR)/flow/plan.tcl
set block [ord::get_db_block]
set slots [plan::layout]
set sram_height [plan::microns [[[ord::get_db] findMaster $plan::sram_master] getHeight]]

proc channel_cells {sram} {
  set cells {}
  set writers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set x [plan::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set net_terms [$net getITerms]
    if {[string match B_DOUT* $pin]} {
      foreach load $net_terms {
        set inst [$load getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [$load isInputSignal]} {
          lappend cells [list $x $inst]
        }
      }
      continue
    }
    set driver "NULL"
    set sram_loads 0
    set own_loads 0
    foreach term $net_terms {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
      if {[[$term getInst] getMaster] eq [$sram getMaster]} { incr sram_loads }
      if {[$term getInst] eq $sram} { incr own_loads }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[string match sg13g2_tie* [$master getName]] && [llength $net_terms] == 2} {
      lappend cells [list $x $driver]
    } elseif {[regexp {^A_(DIN|ADDR)} $pin] && [string match sg13g2_*df* [$master getName]] && $sram_loads == 1} {
      lappend cells [list $x $driver]
      dict lappend writers [[$driver findITerm CLK] getNet] $x
    } elseif {$pin in {A_WEN A_MEN B_REN B_MEN} && $own_loads == [llength $net_terms] - 1} {
      lappend cells [list $x $driver]
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL" || [llength [$input_net getITerms]] != 2} continue
        foreach term [$input_net getITerms] {
          set inverter [$term getInst]
          if {[$term isOutputSignal] && [string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
            lappend cells [list $x $inverter]
          }
        }
      }
    }
  }

  # Write clock gates whose every load is a write flop of this SRAM
  dict for {clock positions} $writers {
    if {$clock eq "NULL"} continue
    set gate "NULL"
    foreach term [$clock getITerms] {
      if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "NULL" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    if {[llength [$clock getITerms]] != [llength $positions] + 1} continue
    set centroid [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}]
    lappend cells [list $centroid $gate]
  }

  # One entry a cell, in name order: the cells' handles order differently
  # from run to run, and cells with the same target keep this order in the rows
  set unique [dict create]
  foreach entry $cells { dict set unique [[lindex $entry 1] getName] $entry }
  return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

proc place_in_rows {cells rows} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cursors [lmap row $rows {lindex $row 0}]
  foreach entry [lsort -real -index 0 $cells] {
    lassign $entry target inst
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    set width [plan::microns [[$inst getMaster] getWidth]]
    set wanted [expr {round(($target - $width / 2) / $plan::site_width) * $plan::site_width}]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set x [expr {max($wanted, [lindex $cursors $index])}]
      set cost [expr {abs($x - $wanted) + 2 * $index * $plan::row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
    }
    lassign $best cost index x
    lassign [lindex $rows $index] - y orientation
    $inst setOrient $orientation
    $inst setLocation [plan::dbu $x] [plan::dbu $y]
    $inst setPlacementStatus LOCKED
    lset cursors $index [expr {$x + $width}]
  }
}

# Rows by index from the core bottom, with the orientation that the floorplan gave them
set core_y0 [plan::microns [[$block getCoreArea] yMin]]
set row_orient {}
foreach row [$block getRows] {
  set row_y [plan::microns [lindex [$row getOrigin] 1]]
  dict set row_orient [expr {round(($row_y - $core_y0) / $plan::row_height)}] [$row getOrient]
}
set rows_per_side [expr {int(($plan::channel - 2 * $plan::pin_halo) / $plan::row_height / 2)}]

set sides {}
dict for {role name} [plan::srams] {
  lassign [dict get $slots $role] x y orientation edge
  dict lappend sides "$y $edge" {*}[channel_cells [$block findInst $name]]
}
set channel_x0 [lindex [dict get $slots video0] 0]
dict for {side cells} $sides {
  lassign $side y edge
  set rows {}
  for {set depth 0} {$depth < $rows_per_side} {incr depth} {
    if {$edge eq "south"} {
      set index [expr {int(floor(($y - $plan::pin_halo - $core_y0) / $plan::row_height)) - 1 - $depth}]
    } else {
      set index [expr {int(ceil(($y + $sram_height + $plan::pin_halo - $core_y0) / $plan::row_height)) + $depth}]
    }
    set row_y [expr {$core_y0 + $index * $plan::row_height}]
    lappend rows [list $channel_x0 $row_y [dict get $row_orient $index]]
  }
  place_in_rows $cells $rows
  puts "channel side at y $y ($edge): [llength $cells] cells in $rows_per_side rows"
}
