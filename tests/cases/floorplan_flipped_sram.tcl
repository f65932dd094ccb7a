# Flip the first video SRAM so that its pins face north, away from channel A,
# and move one of its capture flops 200 um up. check_floorplan must report
# the orientation, the pin edge and the distance, and the logic load below.
set block [ord::get_db_block]
set video {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  if {[string match u_video_fifo/* [$inst getName]]} { lappend video [$inst getName] }
}
set sram [$block findInst [lindex [lsort -dictionary $video] 0]]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation [$box xMin] [$box yMin]
set net [[$sram findITerm {B_DOUT[0]}] getNet]
foreach term [$net getITerms] {
  if {[[$term getMTerm] getName] eq "D"} {
    set flop [$term getInst]
    lassign [$flop getLocation] x y
    $flop setLocation $x [expr {$y + 200000}]
  }
}
# and join an inverter's input to B_DOUT[1]: a logic load, which the check
# must report, while the SRAM output's antenna diode is no load to it
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    set gate $inst
    break
  }
}
set input [$gate findITerm A]
$input disconnect
$input connect [[$sram findITerm {B_DOUT[1]}] getNet]
