# Antenna diodes at the SRAMs' edges
#
# OpenROAD's abstract of a hardened block holds only what its LEF states, so
# check_antennas and the router's repair do not see the metal and gates inside
# an SRAM. A net into an SRAM input adds the macro's own wire and gates to the
# ratio, and a gate driven by an SRAM output has no driver diffusion on its
# metal until the layer on which the macro joins its driver. Each SRAM input,
# and each gate that an SRAM output drives, gets an sg13g2_antennanp beside it,
# which joins the net on the lowest metal. The procedure adds a diode only
# where its net has none within reach of the pin, so the stages that add
# buffers after it (global route repair, the ECO) can call it again.
#
# The diode of an SRAM pin is put outside the pin halo, straight out from the
# macro edge that the pin lies on; the diode of a load goes on the load's pin;
# the caller legalizes them.

proc macro_pin_diodes {diode_cell halo reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_cell]
  if {$master eq "NULL"} { error "macro_pin_diodes: no master $diode_cell" }
  set width [$master getWidth]
  set height [$master getHeight]
  set offset [expr {round(($halo + 2.0) * $dbu)}]
  set reach_dbu [expr {round($reach * $dbu)}]

  # Targets: {net x y label}
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "macro_pin_diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
        # Straight out from the nearest edge
        set edges [list [list [expr {$y - $y0}] $x [expr {$y0 - $offset}]] \
          [list [expr {$y1 - $y}] $x [expr {$y1 + $offset}]] \
          [list [expr {$x - $x0}] [expr {$x0 - $offset}] $y] \
          [list [expr {$x1 - $x}] [expr {$x1 + $offset}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - tx ty
        lappend targets [list $net $tx $ty "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} continue
          if {[[$load_inst getMaster] getName] eq $diode_cell} continue
          lassign [$load getAvgXY] found x y
          if {!$found} { error "macro_pin_diodes: no shape for [$load_inst getName]/[[$load getMTerm] getName]" }
          lappend targets [list $net $x $y "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }

  set added 0
  set kept 0
  set serial 0
  foreach target $targets {
    lassign $target net tx ty label
    set near 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $diode_cell} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set dx [expr {$dx + $width / 2}]
      set dy [expr {$dy + $height / 2}]
      if {abs($dx - $tx) + abs($dy - $ty) <= $reach_dbu} {
        set near 1
        break
      }
    }
    if {$near} {
      incr kept
      continue
    }
    while {[$block findInst [set name "macro_diode_$serial"]] ne "NULL"} { incr serial }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$tx - $width / 2}] [expr {$ty - $height / 2}]
    $inst setPlacementStatus PLACED
    set pin "NULL"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set pin [$inst findITerm [$mterm getName]] }
    }
    if {$pin eq "NULL"} { error "macro_pin_diodes: $diode_cell has no signal pin" }
    $pin connect $net
    incr added
  }
  puts "macro_pin_diodes: [llength $targets] SRAM inputs and loads of SRAM outputs,\
    $kept with a diode within $reach um, $added diodes added"
  return $added
}
