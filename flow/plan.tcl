# Floorplan geometry shared by the hooks and the checks
#
# The SRAM block is two columns and four rows. Counted from the south:
# video 4 and 5 (MX, pins north), channel B, video 2 and 3 (R0, pins
# south), the back-to-back gap, audio and SDP (MX, pins north), channel A,
# video 0 and 1 (R0, pins south). The west column holds the first of each
# pair. The block keeps the plan's margins in proportion when the core
# grows or shrinks: 560 um west against 474 um east, 290 um south against
# 182 um north.

namespace eval plan {
  variable sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
  variable channel 90.0
  variable column_gap 20.0
  variable back_gap 20.0
  variable pin_halo 10.0
  variable capture_reach 50.0
  variable west_share [expr {560.0 / (560.0 + 474.0)}]
  variable south_share [expr {290.0 / (290.0 + 182.0)}]
  variable site_width 0.48
  variable row_height 3.78
}

proc plan::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAMs by role, found by master and hierarchy
proc plan::srams {} {
  variable sram_master
  set video {}
  set audio {}
  set sdp {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[string match u_video_fifo/* $name]} {
      lappend video $name
    } elseif {[string match u_audio_fifo/* $name]} {
      lappend audio $name
    } elseif {[string match u_sdp_fifo/* $name]} {
      lappend sdp $name
    } else {
      error "SRAM $name belongs to no FIFO"
    }
  }
  if {[llength $video] != 6 || [llength $audio] != 1 || [llength $sdp] != 1} {
    error "expected 6 video, 1 audio and 1 SDP SRAM, found [llength $video], [llength $audio], [llength $sdp]"
  }
  set video [lsort -dictionary $video]
  return [dict create \
    video0 [lindex $video 0] video1 [lindex $video 1] \
    video2 [lindex $video 2] video3 [lindex $video 3] \
    video4 [lindex $video 4] video5 [lindex $video 5] \
    audio [lindex $audio 0] sdp [lindex $sdp 0]]
}

# Slots: role -> {x y orientation pin_edge} in microns, lower left corner
proc plan::layout {} {
  variable sram_master
  variable channel
  variable column_gap
  variable back_gap
  variable west_share
  variable south_share
  variable site_width
  variable row_height

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set master [[ord::get_db] findMaster $sram_master]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]

  set block_width [expr {2 * $width + $column_gap}]
  set block_height [expr {4 * $height + 2 * $channel + $back_gap}]
  set spare_x [expr {$core_x1 - $core_x0 - $block_width}]
  set spare_y [expr {$core_y1 - $core_y0 - $block_height}]
  if {$spare_x < 0 || $spare_y < 0} {
    error "core [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um is smaller than the SRAM block"
  }
  set x0 [expr {$core_x0 + round($spare_x * $west_share / $site_width) * $site_width}]
  set y0 [expr {$core_y0 + round($spare_y * $south_share / $row_height) * $row_height}]
  set x1 [expr {$x0 + $width + $column_gap}]

  set row4 $y0
  set row3 [expr {$row4 + $height + $channel}]
  set row2 [expr {$row3 + $height + $back_gap}]
  set row1 [expr {$row2 + $height + $channel}]

  return [dict create \
    video0 [list $x0 $row1 R0 south] video1 [list $x1 $row1 R0 south] \
    audio  [list $x0 $row2 MX north] sdp    [list $x1 $row2 MX north] \
    video2 [list $x0 $row3 R0 south] video3 [list $x1 $row3 R0 south] \
    video4 [list $x0 $row4 MX north] video5 [list $x1 $row4 MX north]]
}

# Channel boxes in microns: {x0 y0 x1 y1}, between the facing pin edges
proc plan::channels {} {
  variable sram_master
  set slots [layout]
  set master [[ord::get_db] findMaster $sram_master]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign [dict get $slots audio] x0 audio_y
  lassign [dict get $slots video0] - video0_y
  lassign [dict get $slots video4] - video4_y
  lassign [dict get $slots video2] - video2_y
  lassign [dict get $slots sdp] x1
  set x1 [expr {$x1 + $width}]
  return [dict create \
    A [list $x0 [expr {$audio_y + $height}] $x1 $video0_y] \
    B [list $x0 [expr {$video4_y + $height}] $x1 $video2_y]]
}

# Well keep-outs round each SRAM, boxes in microns. Its n-well comes close
# to its corners, and a row cell's n-well diagonally beside one broke NW.b1
# (1.8 um of p-well between n-wells of different nets) in run 7's GDS. Strips
# along the side edges, reaching past the pin-edge halo, and one along the
# back edge keep every row cell at least 2 um away. The side strips reach a
# further row (4 um) past the back strip: in run 8's GDS a fill cell in the
# row below the back strip, flush with the side edge, stood diagonally 1 um
# from the back corner of the audio and the SDP SRAMs (NW.b1 at both).
proc plan::well_keepouts {} {
  variable sram_master
  variable pin_halo
  set margin_x 2.4
  set margin_y 2.0
  set corner_y [expr {$margin_y + 4.0}]
  set master [[ord::get_db] findMaster $sram_master]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set boxes {}
  dict for {role slot} [layout] {
    lassign $slot x y orientation edge
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {$edge eq "south"} {
      set low [expr {$y - $pin_halo}]
      set high [expr {$y1 + $corner_y}]
      lappend boxes [list $x $y1 $x1 [expr {$y1 + $margin_y}]]
    } else {
      set low [expr {$y - $corner_y}]
      set high [expr {$y1 + $pin_halo}]
      lappend boxes [list $x [expr {$y - $margin_y}] $x1 $y]
    }
    lappend boxes [list [expr {$x - $margin_x}] $low $x $high] [list $x1 $low [expr {$x1 + $margin_x}] $high]
  }
  return $boxes
}
