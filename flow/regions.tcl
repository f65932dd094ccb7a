# Inclusive regions for global placement: the west ends of the channels and the north band
#
# u_pixel_align feeds both channels from their west ends. Left free, the
# placer put it under the south edge of the SRAM block, so its nets crossed
# the SRAM rows, which block Metal1 to Metal4, and its gated word clock
# reached both sides of the block (run 4). It gets an inclusive region
# beside the block, over the height of the four SRAM rows and out to the
# core edge. The region guides global placement only: detailed placement
# keeps every cell outside the group out of it, repair buffers included, so
# the global placement hook removes it again.
#
# u_steer had a region of its own at the east ends in run 6. The placer
# spread its 3,286 cells over the whole 626 x 748 um, and its gated clocks
# then arrived up to 1.4 ns after those of u_packer, so it is left free.
#
# u_timing_crossing, the crossing that carries the measured video timing to
# the link side, gets an inclusive region over the north band above the
# SRAM block, from x 700 to 2,300 um on this outline (the block spans x 756
# to 2,182 um). The edges are the trial's die coordinates as they stand:
# each edge snaps to the site grid, and one site more moved the whole
# global placement (run 26, stopped). Left free on that core (run 25), 22,339
# um2 of it went into the band's north-east end beside u_cfg_port and
# u_rate: the end was 81.4% full after placement and 97.4% after the tree,
# the tree stage moved 1,776 cells more than 50 um there, and global routing
# stopped with GRT-0232. With the region the end was 80.8% full after the
# tree and routing finished without overflow (run 25's trial). A region of
# 800 um (x 1,400 to 2,200 um) stopped global placement with GPL-0305, as
# the fixed charge below foresees.
#
# Exclusive fences of 200 and 400 um stopped global placement (run 5): the
# placer charges each region a fixed area of 312,694 um2 whatever its size
# or type (seen with exclusive and inclusive regions of 149,576 to 577,453
# um2), so a region must hold that much beyond its cells' own need.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $plan::sram_master]
set sram_width [plan::microns [$master getWidth]]
set sram_height [plan::microns [$master getHeight]]
set slots [plan::layout]
lassign [dict get $slots video4] block_x0 block_y0
lassign [dict get $slots video1] right_x1 top_y
set block_y1 [expr {$top_y + $sram_height}]
set core [$block getCoreArea]
set core_x0 [plan::microns [$core xMin]]

set core_y1 [plan::microns [$core yMax]]
set regions [dict create \
  u_pixel_align [list $core_x0 $block_y0 [expr {$block_x0 - 5.0}] $block_y1] \
  u_timing_crossing [list 700.0 [expr {$block_y1 + 5.0}] 2300.0 $core_y1]]

# Edges on the row and site grid, inward. Off the grid, detailed placement
# left 32 cells across the edges of the region rows (run 6, DPL-0008).
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] grid_x grid_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc regions_snap {value origin step up} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$up ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $step}]
}

dict for {unit box} $regions {
  set region [odb::dbRegion_create $block ${unit}_region]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {plan::dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region [regions_snap $x0 $grid_x $site_width 1] [regions_snap $y0 $grid_y $row_height 1] \
    [regions_snap $x1 $grid_x $site_width 0] [regions_snap $y1 $grid_y $row_height 0]
  set group [odb::dbGroup_create $region ${unit}_group]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      $group addInst $inst
      incr members
      set cell [$inst getMaster]
      set area [expr {$area + [plan::microns [$cell getWidth]] * [plan::microns [$cell getHeight]]}]
    }
  }
  if {$members == 0} { error "no cells of $unit for its region" }
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %d cells, %.0f um2, in %.0f x %.0f um at (%.0f, %.0f)" $unit $members $area \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}
