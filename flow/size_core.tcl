# Die and core from the synthesized netlist
#
# The area counted is what global placement will start with: the netlist
# without ABC's buffers, every flop as its scan twin, one tie cell for each
# tied pin (repair_tie_fanout), one buffer for each port that buffer_ports
# takes, and the SRAMs.

set utilization 0.52
set aspect 2.0
set margin 5.04
set site_width 0.48
set row_height 3.78

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set logic_area 0.0
set logic_cells 0
set abc_buffers 0
set flops 0
set tie_pins 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    incr abc_buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr tie_pins [expr {[llength [$net getITerms]] - 1}]
      }
    }
    continue
  }
  if {[dict exists $scan_twin $name]} {
    set area [master_area [dict get $scan_twin $name]]
    incr flops
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_cells
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk_link clk_rx}} continue
  incr port_buffers
}

set tie_area [expr {$tie_pins * [master_area sg13g2_tielo]}]
set port_area [expr {$port_buffers * [master_area sg13g2_buf_2]}]
set total [expr {$logic_area + $tie_area + $port_area + $macro_area}]

set core_area [expr {$total / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Die-area goal of the specification
# When 52% would need a larger die, the core is the largest 2:1 one whose die
# meets the goal, and utilization rises to fit. With a margin of 10.08 um,
# issue 27's RTL took 52.6%, and its tree stage legalized clock buffers up to
# 258 um away (run 24); the margin of 5.04 um keeps it at 52%.
set die_limit 4016000.0
if {$die_width * $die_height > $die_limit} {
  set quadratic_b [expr {2 * $margin * ($aspect + 1)}]
  set quadratic_c [expr {4 * $margin * $margin - $die_limit}]
  set height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4 * $aspect * $quadratic_c)) / (2 * $aspect)}]
  set core_height [expr {floor($height / $row_height) * $row_height}]
  set core_width [expr {floor($core_height * $aspect / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]

set report [open $::env(CORE_REPORT) w]
puts $report [format "logic cells (scan flops, no ABC buffers) %d" $logic_cells]
puts $report [format "ABC buffers left out %d" $abc_buffers]
puts $report [format "flops %d" $flops]
puts $report [format "logic area um2 %.0f" $logic_area]
puts $report [format "tie pins %d, area um2 %.0f" $tie_pins $tie_area]
puts $report [format "port buffers %d, area um2 %.0f" $port_buffers $port_area]
puts $report [format "SRAMs %d, area um2 %.0f" $macros $macro_area]
puts $report [format "total um2 %.0f" $total]
puts $report [format "core %.2f x %.2f um at %.1f%%" $core_width $core_height \
  [expr {100.0 * $total / ($core_width * $core_height)}]]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
close $report

set out [open $::env(FLOORPLAN_MK) w]
puts $out "# Written by flow/size_core.tcl from [file tail $::env(SYNTH_ODB)]"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin $core_right $core_top]
close $out
