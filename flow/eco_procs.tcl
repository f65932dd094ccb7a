# Procedures of the ECO stage (flow/eco.tcl), kept apart so that the checks
# on its result can be run on a saved database of an earlier ECO

# What a net joins, as sorted instance and pin names
proc eco_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# A net of the database by a name as the SPEF or the timer writes it
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}

# Extracted parasitics, read back as a SPEF: the timer does not see the
# extraction otherwise, and run 4's first ECO trial repaired against no
# wires (setup +0.99 ns where sign-off read -1.601 ns). Extraction runs in a
# session of its own on a saved database, because it rewrites every wire as
# one ordered path tree: the detailed router read such trees as diagonal
# segments (DRT-1010 on 54 nets of run 4), and putting the old wires back
# afterwards left clock nets with a trunk rule that sign-off could only
# partly extract (71 nets on run 7's copy). The cut resistances are those of
# the technology LEF, which extraction does not take from the database.
#
# Returns a dictionary: unordered (nets that extraction could not order, in
# which case the SPEF is not read), partial (nets whose extracted network
# reaches only some of their pins), setup and hold (worst slack, ns).
proc eco_extract {name odb} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/$name.log

  set result [dict create unordered [eco_unordered_nets $spef] partial {} setup {} hold {}]
  if {[llength [dict get $result unordered]]} { return $result }
  eco_read_corner_spefs $spef
  set report $::env(REPORTS_DIR)/$name.annotation.rpt
  sta::redirect_file_begin $report
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  dict set result partial [eco_partial_nets $report]
  dict set result setup [worst_slack -max]
  dict set result hold [worst_slack -min]
  puts "eco: $name: [llength [dict get $result partial]] nets partly extracted,\
    worst slack setup [format %.3f [dict get $result setup]] hold [format %.3f [dict get $result hold]] ns"
  return $result
}

# Wire capacitance of each corner against the nominal extraction. Sign-off
# times its slow corner with the maximum RC and its fast corner with the
# minimum (the kit's rules, about 11% from nominal); the SPEFs of run 9's
# sign-off carry that as C_UNIT 1.12 PF and 0.88 PF on the same nominal
# values. Run 9's ECO read the nominal SPEF at both corners and saw setup
# -0.018 ns where sign-off read -0.585 ns on the same routed block: its worst
# path ran through weak drivers whose delay is almost all wire load.
set ::eco_cap_scale {slow 1.12 fast 0.88}

# The nominal SPEF, read once for each corner with that corner's scale
proc eco_read_corner_spefs {spef} {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "eco: $spef has no '*C_UNIT 1 PF' line to scale"
  }
  dict for {corner scale} $::eco_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}

# Drivers over their capacitance limit at the slow corner on the extracted
# wires. repair_design judges a fix by its own wire estimate, which the
# extracted wire exceeds, so it left 14 such pins on run 10 (flop outputs of
# up to 349 fF). Here the loads of each are split in two along the wider
# side of the net, and the half farther from the driver goes behind a
# buffer.
proc eco_mean_distance {group x0 y0} {
  set sum 0.0
  foreach entry $group { set sum [expr {$sum + abs([lindex $entry 1] - $x0) + abs([lindex $entry 2] - $y0)}] }
  return [expr {$sum / [llength $group]}]
}

# Whether a point in microns lies on a macro
proc eco_on_macro {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc eco_split_loads {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -scenes slow -no_line_splits
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - name limit capacitance]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { error "eco: capacitance violator $name is not a pin" }
    set net [get_nets -of_objects $driver]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$load getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $loads] == 1} {
      set far $loads
    } else {
      set xs [lmap entry $loads {lindex $entry 1}]
      set ys [lmap entry $loads {lindex $entry 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sorted [lsort -real -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      set far [expr {[eco_mean_distance $first $driver_x $driver_y] > [eco_mean_distance $second $driver_x $driver_y]
        ? $first : $second}]
    }

    # The buffer goes halfway to the far loads, so that the wire is shared
    # between the driver and the buffer; a single long load wire is halved
    set far_x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    # and off the SRAMs: run 19's first split put it over a video SRAM, and
    # legalization took it 112 um from its loads
    set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    if {[eco_on_macro $x $y]} {
      set x [expr {$far_x / double($dbu)}]
      set y [expr {$far_y / double($dbu)}]
    }
    if {[eco_on_macro $x $y]} {
      set x [expr {$driver_x / double($dbu)}]
      set y [expr {$driver_y / double($dbu)}]
    }
    incr count
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap entry $far {lindex $entry 0}] \
      -location [list $x $y] -buffer_name eco_loadbuf_$count -net_name eco_loadnet_$count
    puts "eco: $name drove [format %.0f [expr {$capacitance * 1000}]] fF (limit [format %.0f [expr {$limit * 1000}]]):\
      [llength $far] of [llength $loads] loads behind eco_loadbuf_$count at [format %.1f $x] [format %.1f $y] um"
  }
  puts "eco: $count drivers over their capacitance limit split"
  return $count
}

# Pins of one direction over their slew limit at the slow corner
proc eco_slew_pins {direction} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "eco: slew violator $name is not a pin" }
    if {[get_property $pin direction] eq $direction} { lappend pins $pin }
  }
  return $pins
}

# Load pins over their slew limit at the slow corner, by net
proc eco_slow_loads {} {
  set groups [dict create]
  foreach pin [eco_slew_pins input] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

# Nets whose driver is itself over its slew limit at the slow corner
proc eco_slow_driver_nets {} {
  return [lmap pin [eco_slew_pins output] {get_full_name [get_nets -of_objects $pin]}]
}

# One buffer beside the driver of each net, taking all of the net's loads:
# the long wire then hangs on the buffer, not on the weak driver
proc eco_driver_buffers {nets cell prefix label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "eco: $name has [llength $driver] drivers" }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    if {!$found} { error "eco: no location for [get_full_name $driver]" }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
    puts [format "%s: %s, driver %s, %d loads, buffer at %.1f %.1f um" $label $name [get_full_name $driver] \
      [llength $loads] {*}$location]
  }
  return $count
}

# Antenna repair on the ECO's route, as the detailed route stage does it:
# the ECO reroutes nets with new loads and paths, and run 10's first pass
# left 7 nets over the ratio (up to 584 on Metal3 at a new hold buffer)
proc eco_antennas {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [check_antennas]
    if {!$count} { return 0 }
    puts "eco: antenna round $round: $count violations, repaired and routed again"
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 30
  }
  return [check_antennas]
}

# Signal nets whose loads pass Liberty's fanout limit only by counting the
# antenna diodes that routing added: sign-off's fanout check sets diodes
# aside, and run 9's ECO split such nets (the reset trees) into chains of
# buf_1 that legalization took up to 402 um from their loads. These nets are
# kept out of repair_design, which would do the same again.
proc eco_diode_fanout_nets {limit diode} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $diode} { incr diodes } else { incr loads }
    }
    if {$loads <= $limit && $loads + $diodes > $limit} { lappend nets $net }
  }
  return $nets
}

# Nets that extraction could not order (ODB-0395) come out of the SPEF with
# no connections, which the timer rejects (STA-1670). Their names, by the
# SPEF's name map.
proc eco_unordered_nets {spef} {
  set names [dict create]
  set unordered {}
  set handle [open $spef]
  set section ""
  set current ""
  set pins 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line - key name]} {
      dict set names $key $name
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line - key]} {
      set section net
      set current [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set pins 0
    } elseif {$section eq "net" && [regexp {^\*[PI]\s} $line]} {
      incr pins
    } elseif {$section eq "net" && [string match {\*CAP*} $line]} {
      if {!$pins} { lappend unordered $current }
      set section ""
    }
  }
  close $handle
  return $unordered
}

# Nets whose driver the timer reports as partially unannotated: the
# extracted network misses some of their loads. Run 8's ECO left 84 such
# nets, all of them clock nets with the tree's trunk rule, whose wires the
# incremental router had rewritten with a one-point path where a segment
# to a load had been (clknet_0_clk_link lost its Metal3 run to the east
# branch). The report lists each driver on a line indented by one space and
# its unreached loads below it, indented by two.
proc eco_partial_nets {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set nets {}
  set found 0
  foreach line $lines {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line - count]} {
      set section partial
      set found 1
      continue
    }
    if {[string match "Found *" $line]} {
      set section ""
      continue
    }
    if {$section ne "partial" || ![regexp {^ (\S+)$} $line - driver]} continue
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set port [get_ports -quiet $driver]
      if {![llength $port]} { error "eco: driver $driver of the annotation report is neither a pin nor a port" }
      set net [[sta::sta_to_db_port $port] getNet]
    }
    if {$net eq "NULL" || $net eq ""} { error "eco: driver $driver of the annotation report has no net" }
    lappend nets [$net getName]
  }
  if {!$found} { error "eco: $report has no count of partially unannotated drivers" }
  if {[llength $nets] != $count} {
    error "eco: $report counts $count partially unannotated drivers and lists [llength $nets]"
  }
  return $nets
}

# Violations that a detailed-route report lists
proc eco_route_violations {report} {
  if {![file exists $report]} { error "eco: no route report $report" }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Extraction of the routed ECO until every net is ordered and reaches all its
# pins: nets that fail lose their wires and are routed again, at most
# `rounds` times. Writes the database to `routed` before each extraction and
# returns the last extraction's dictionary; errors if nets still fail.
proc eco_settle {routed rounds} {
  for {set round 1} {1} {incr round} {
    write_db $routed
    set result [eco_extract 5_4_eco_after $routed]
    set unordered [dict get $result unordered]
    set partial [dict get $result partial]
    if {![llength $unordered] && ![llength $partial]} { return $result }
    set failing [lsort -unique [concat $unordered $partial]]
    if {$round > $rounds} {
      error "eco: after $rounds reroutes, extraction still cannot order [llength $unordered]\
        and only partly reaches [llength $partial] nets: [lrange $failing 0 19]"
    }
    puts "eco: round $round: extraction could not order [llength $unordered] nets and only\
      partly reached [llength $partial] ([lrange $failing 0 9]), rerouted"
    foreach name $failing {
      set net [eco_find_net $name]
      if {$net eq "NULL"} { error "eco: net $name of the extraction is not in the database" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 30

    # A rerouted clock net can break the antenna ratio again (run 12: a
    # leaf net of clk_link at 464 on Metal3), and diodes need free sites
    remove_fillers
    set antennas [eco_antennas 4]
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {$antennas} { puts "eco: round $round: $antennas antenna violations left after repair" }
  }
}

# The ECO's result is kept only if extraction reads it no worse than the
# routed block it started from, in route violations and in antenna
# violations, and with no setup or hold slack that fell below zero; otherwise
# the stage fails and the finishing stage takes the routed block. A slack may
# fall while it stays positive, because hold repair spends setup slack down to
# its margin: run 16's 39 hold buffers took setup from +0.107 to +0.043 ns.
proc eco_accept {before after violations_before violations_after antennas_before antennas_after} {
  set faults {}
  foreach check {setup hold} {
    set was [dict get $before $check]
    set is [dict get $after $check]
    if {$is < $was - 0.02 && $is < 0} {
      lappend faults "worst $check slack [format %.3f $is] ns against [format %.3f $was] ns before"
    }
  }
  if {$violations_after > $violations_before} {
    lappend faults "$violations_after route violations against $violations_before before"
  }
  if {$antennas_after > $antennas_before} {
    lappend faults "$antennas_after antenna violations against $antennas_before before"
  }
  if {[llength $faults]} { error "eco: result rejected: [join $faults {; }]" }
  puts "eco: result kept: setup [format %.3f [dict get $before setup]] -> [format %.3f [dict get $after setup]] ns,\
    hold [format %.3f [dict get $before hold]] -> [format %.3f [dict get $after hold]] ns,\
    route violations $violations_before -> $violations_after, antenna violations $antennas_before -> $antennas_after"
}
