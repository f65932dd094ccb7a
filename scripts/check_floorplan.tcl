# Floorplan and placement against the plan
#
# Run on the placed database, with the one that global placement started
# from for utilization. Checks utilization, SRAM slots
# and orientation, the pin-edge halos and the channel keep-outs, the pin
# sides, capture flops next to their SRAM pins, and the routing layers of
# the flow settings and the grid.

source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/../flow/plan.tcl

# Items
set items {
  utilization aspect sram_slots orientation halos keepouts channels capture_flops capture_distance
  pin_edges pin_layers clock_corner routing_layers metal5_straps supply_pins topmetal2
}
source [file dirname [info script]]/check_items.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Utilization at the start of global placement, from its own database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([um [$start_core dx]] * [um [$start_core dy]])}]
odb::dbDatabase_destroy $start_db

# Planned utilization from the outline report of synthesis: 52%, or more
# where the die-area goal binds
if {![info exists ::env(OUTLINE)]} { error "OUTLINE names no outline report" }
set stream [open $::env(OUTLINE)]
set outline [read $stream]
close $stream
if {![regexp {core [0-9.]+ x [0-9.]+ um at ([0-9.]+)%} $outline -> planned]} {
  error "no core line in $::env(OUTLINE)"
}
if {abs($utilization - $planned) > 1.5} {
  fail utilization [format "utilization %.1f%% at the start of global placement, planned %.1f%% within 1.5 points" $utilization $planned]
}
set core [$block getCoreArea]
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($aspect - 2.0) > 0.02} { fail aspect [format "core aspect %.3f, planned 2" $aspect] }
puts [format "utilization %.1f%%, core %.1f x %.1f um" $utilization [um [$core dx]] [um [$core dy]]]

# SRAM slots and orientation
set expected {
  video0 R0 video1 R0 video2 R0 video3 R0
  audio MX sdp MX video4 MX video5 MX
}
set slots [plan::layout]
set srams [plan::srams]
set halos {}
dict for {role name} $srams {
  set inst [$block findInst $name]
  set orientation [$inst getOrient]
  if {$orientation ne [dict get $expected $role]} {
    fail orientation "$role SRAM $name is $orientation, planned [dict get $expected $role]"
  }
  lassign [dict get $slots $role] x y
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.01 || abs([um [$box yMin]] - $y) > 0.01} {
    fail sram_slots [format "%s SRAM at (%.2f, %.2f), planned (%.2f, %.2f)" $role [um [$box xMin]] [um [$box yMin]] $x $y]
  }
  # The signal pins must face the channel: south for R0, north for MX
  set pin_box [[$inst findITerm B_CLK] getBBox]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set sram_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $sram_box x0 y0 x1 y1
  set edge [expr {abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north"}]
  set facing [expr {$orientation eq "R0" ? "south" : "north"}]
  if {$edge ne $facing} { fail orientation "$role SRAM pins face $edge" }
  if {$edge eq "south"} {
    dict set halos $role [list $x0 [expr {$y0 - $plan::pin_halo}] $x1 $y0]
  } else {
    dict set halos $role [list $x0 $y1 $x1 [expr {$y1 + $plan::pin_halo}]]
  }
  if {[$inst getHalo] ne "NULL"} { fail halos "$role SRAM carries an instance halo" }
}

# Halos: a hard blockage on each pin edge and none on the backs or sides
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} { lappend soft $entry } else { lappend hard $entry }
}
dict for {role halo} $halos {
  set found 0
  foreach entry $hard {
    set match 1
    foreach a $entry b $halo { if {abs($a - $b) > 0.01} { set match 0 } }
    if {$match} { set found 1 }
  }
  if {!$found} { fail halos "$role SRAM has no 10 um halo on its pin edge" }
}
# Beside an SRAM, only the well keep-outs of the plan: each is in place, and
# no other hard keep-out reaches the 1 um strips along both sides
set wells [plan::well_keepouts]
proc same_box {a b} {
  foreach x $a y $b { if {abs($x - $y) > 0.01} { return 0 } }
  return 1
}
foreach well $wells {
  set found 0
  foreach entry $hard { if {[same_box $entry $well]} { set found 1 } }
  if {!$found} { fail keepouts "well keep-out $well is missing" }
}
dict for {role name} $srams {
  set box [[$block findInst $name] getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach strip [list [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1]] {
    lassign $strip sx0 sy0 sx1 sy1
    foreach entry $hard {
      lassign $entry bx0 by0 bx1 by1
      if {$bx0 < $sx1 && $sx0 < $bx1 && $by0 < $sy1 - 0.01 && $sy0 + 0.01 < $by1} {
        set planned 0
        foreach well $wells { if {[same_box $entry $well]} { set planned 1 } }
        if {!$planned} { fail keepouts "$role SRAM has a hard keep-out on a side that the plan does not give" }
      }
    }
  }
}

# Channel contents
#
# The channels hold what serves the facing SRAMs: cells on an SRAM signal
# net (write and capture registers, enable gates, ties), cells that drive
# such a net through buffers, and clock gates and inverters whose every load
# is one of those. Besides them only buffers, hold cells, clock buffers and
# dummy loads, ties and antenna diodes may stand there, and only on nets that
# reach a pin of the contents through such cells. Any other cell fails.
set channels [plan::channels]
set channel_cells {}
proc buffer_cell {master} {
  return [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]
}
proc add_serving_net {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    dict set ::channel_cells [$inst getName] 1
    if {![$term isOutputSignal] || ![buffer_cell [$inst getMaster]] || [$net getSigType] eq "CLOCK"} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { add_serving_net [$input getNet] }
    }
  }
}
dict for {role name} $srams {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # Before the tree the SRAM clock pins share the port's net with every register
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
    add_serving_net $net
  }
}
proc feeds_channel_cells {inst} {
  set frontier [list $inst]
  set loads 0
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} continue
          set load [$term getInst]
          if {[buffer_cell [$load getMaster]]} {
            lappend next $load
          } elseif {[dict exists $::channel_cells [$load getName]]} {
            incr loads
          } else {
            return 0
          }
        }
      }
    }
    set frontier $next
  }
  return [expr {$loads > 0}]
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(inv_|\w*lgcp)} [[$inst getMaster] getName]] && [feeds_channel_cells $inst]} {
    dict set channel_cells [$inst getName] 1
  }
}

# Nets that reach a pin of the contents, through buffers, clock buffers
# and inverters on clock nets
proc passing_cell {inst net} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf_|dlygate)} $name] || ([string match sg13g2_inv_* $name] && [$net getSigType] eq "CLOCK")}]
}
set serving_nets {}
set frontier {}
foreach name [dict keys $channel_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $serving_nets [$net getName]]} continue
    dict set serving_nets [$net getName] 1
    lappend frontier $net
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![passing_cell $inst $net]} continue
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
        if {[dict exists $serving_nets [$other_net getName]]} continue
        dict set serving_nets [$other_net getName] 1
        lappend next $other_net
      }
    }
  }
  set frontier $next
}
proc serves_channel {inst} {
  if {![regexp {^sg13g2_(buf_|dlygate|inv_|tie|antenna)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::serving_nets [$net getName]]} { return 1 }
  }
  return 0
}

set intruders 0
set content 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {role halo} $halos {
    if {[inside $x $y $halo]} { fail halos "[$inst getName] lies in the pin halo of the $role SRAM" }
  }
  dict for {channel box} $channels {
    if {![inside $x $y $box]} continue
    if {[dict exists $channel_cells [$inst getName]] || [serves_channel $inst]} {
      incr content
      continue
    }
    incr intruders
    if {$intruders <= 10} { fail channels "[$inst getName] ([$master getName]) lies in channel $channel" }
  }
}
if {$intruders > 10} { fail channels "[expr {$intruders - 10}] more cells lie in the channels" }
puts "channel cells $content, other cells $intruders"

# Capture flops: one on every B_DOUT pin, within 50 um and with no logic between
set captures 0
dict for {role name} $srams {
  set inst [$block findInst $name]
  for {set bit 0} {$bit < 32} {incr bit} {
    set iterm [$inst findITerm "B_DOUT\[$bit\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail capture_flops "$role B_DOUT\[$bit\] is unconnected"; continue }
    set pin_box [$iterm getBBox]
    set px [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set py [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set flops 0
    foreach term [$net getITerms] {
      if {$term eq $iterm} continue
      set load [$term getInst]
      # The antenna diode beside a gate that the SRAM drives (flow/macro_diodes.tcl) is no logic
      if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
      if {![string match {sg13g2_*df*} [[$load getMaster] getName]] || [[$term getMTerm] getName] ne "D"} {
        fail capture_flops "$role B_DOUT\[$bit\] drives [$load getName]/[[$term getMTerm] getName], not a capture flop"
        continue
      }
      set box [$term getBBox]
      set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $px) +
                          abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $py)}]
      if {$distance > $plan::capture_reach} {
        fail capture_distance [format "%s B_DOUT\[%d\] capture flop %s is %.1f um away" $role $bit [$load getName] $distance]
      }
      incr flops
    }
    if {!$flops} { fail capture_flops "$role B_DOUT\[$bit\] has no capture flop" }
    incr captures $flops
  }
}
puts "capture flops $captures"

# Pin sides
set sides {
  west {clk_rx rx_ch*}
  east {tx_lane*}
  north {cfg_*}
  south {clk_link rst_* scan_* test_mode}
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
  }
  if {$wanted eq ""} { fail pin_edges "port $name belongs to no edge"; continue }
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {$wanted ni $edges} { fail pin_edges "port $name is on [join $edges /], planned $wanted" }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} { fail pin_layers "port $name is on $layer" }
}
set clock_box [[$block findBTerm clk_link] getBBox]
if {[um [expr {[$clock_box xMin] - [$die xMin]}]] > 50.0} {
  fail clock_corner "clk_link is [um [expr {[$clock_box xMin] - [$die xMin]}]] um from the southwest corner"
}

# Layers that a routed wire uses, vias by their top layer
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    }
  }
  return [lsort -unique $layers]
}

# Routing layers: signals up to Metal5, supply pins on TopMetal1, TopMetal2 empty
foreach {layer_name item} {TopMetal1 routing_layers TopMetal2 topmetal2} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$layer in [wire_layers $wire]} { fail $item "net [$net getName] is routed on $layer_name" }
  }
}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set sram_boxes {}
dict for {role name} $srams {
  set box [[$block findInst $name] getBBox]
  lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set outside_metal5 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      if {$name eq "TopMetal2"} { fail topmetal2 "$net_name has a shape on TopMetal2" }
      if {$layer eq $metal5 && [$shape getWireShapeType] eq "STRIPE"} {
        set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set covered 0
        foreach box $sram_boxes { if {[inside $x $y $box]} { set covered 1 } }
        if {!$covered} { incr outside_metal5 }
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {[dict keys $pin_layers] ne {TopMetal1}} { fail supply_pins "$net_name pins are on [dict keys $pin_layers], planned TopMetal1" }
}
if {$outside_metal5} { fail metal5_straps "$outside_metal5 Metal5 supply straps lie outside the SRAMs" }

set tracks {}
foreach grid [$block getTrackGrids] { lappend tracks [[$grid getTechLayer] getName] }
foreach layer $tracks {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail routing_layers "tracks on $layer" }
}
set settings [open $::env(PLATFORM_COPY)/config.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\?=\s*(\S+)} $text -> top] || $top ne "Metal5"} {
  fail routing_layers "the platform copy routes signals up to [expr {[info exists top] ? $top : {an unknown layer}}]"
}
set settings [open [file dirname [info script]]/../flow/config.mk]
if {[regexp -line {ROUTING_LAYER} [read $settings]]} { fail routing_layers "flow/config.mk overrides the routing layers" }
close $settings

report_items
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
