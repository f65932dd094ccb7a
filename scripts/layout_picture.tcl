# Layout picture of a database for the run records: the whole die, a box in
# um (AREA, x0 y0 x1 y1) or a channel of the plan with 40 um round it
# (CHANNEL, A or B)
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} { set box $::env(AREA) }
if {[info exists ::env(CHANNEL)]} {
  source [file dirname [info script]]/../flow/plan.tcl
  lassign [dict get [plan::channels] $::env(CHANNEL)] x0 y0 x1 y1
  set box [list [expr {$x0 - 40}] [expr {$y0 - 40}] [expr {$x1 + 40}] [expr {$y1 + 40}]]
}
set width [expr {[lindex $box 2] - [lindex $box 0]}]
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1600}]

# Highlighted units, one colour group each
if {[info exists ::env(HIGHLIGHT)]} {
  set group 0
  foreach unit $::env(HIGHLIGHT) {
    foreach inst [$block getInsts] {
      if {[string match $unit/* [$inst getName]]} { gui::highlight_inst [$inst getName] $group }
    }
    incr group
  }
}
save_image -area $box -resolution [expr {$width / $pixels}] $::env(OUT)
