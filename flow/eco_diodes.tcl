# SRAM pin diodes in the ECO: a diode that a repair left behind is moved to
# the net that needs it
#
# A buffer that the ECO puts at an SRAM input takes the pin onto a new net and
# leaves the pin's diode on the buffer's input net, which no longer reaches an
# SRAM; a buffer put between an SRAM output and its load does the same to the
# load's diode. macro_pin_diodes (flow/macro_diodes.tcl) then adds a diode for
# the new net at the pin. The rows beside the pin halos are full of the first
# diodes, so a new diode is legalized far from its pin and pushes placed
# cells aside (most new diodes of run 29's ECO landed 32 to 37 um from their
# pins). Here each new diode is
# replaced by the nearest diode within reach whose net joins no SRAM pin: that
# diode is joined to the new diode's net where it stands, and the new diode is
# removed. Both nets change pins, so the ECO reroutes them. A net that loses
# its diode so is a plain logic net, which check_antennas and the router's
# repair see in full.

proc eco_reuse_macro_diodes {diode_cell new_names reach} {
  set block [ord::get_db_block]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]

  # Diodes of the first insertion whose net joins no SRAM pin
  set spare {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $diode_cell} continue
    if {![string match macro_diode_* [$inst getName]] || [$inst getName] in $new_names} continue
    set pin [eco_diode_pin $inst]
    set net [$pin getNet]
    set joins_sram 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set joins_sram 1
          break
        }
      }
    }
    if {!$joins_sram} { lappend spare $inst }
  }

  set reused 0
  foreach name $new_names {
    set new [$block findInst $name]
    if {$new eq "NULL"} { error "eco_reuse_macro_diodes: no instance $name" }
    lassign [$new getLocation] nx ny
    set best ""
    set best_distance [expr {$reach_dbu + 1}]
    foreach inst $spare {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $nx) + abs($y - $ny)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    set net [[eco_diode_pin $new] getNet]
    set pin [eco_diode_pin $best]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    odb::dbInst_destroy $new
    set spare [lsearch -all -inline -not -exact $spare $best]
    puts "eco: $name replaced by [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away, on [$net getName]"
    incr reused
  }
  return $reused
}

proc eco_diode_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return $iterm }
  }
  error "eco_diode_pin: [$inst getName] has no signal pin"
}
