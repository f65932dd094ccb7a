# Setup slack at the slow corner and hold slack at the fast corner of every
# endpoint captured by one clock, with the parasitics of one flow stage

source [file dirname [info script]]/load_design.tcl
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}

set clock $::env(CLOCK)
if {![llength [get_clocks -quiet $clock]]} { error "no clock $clock in $::env(SDC)" }
set period [get_property [get_clocks $clock] period]
if {$::env(PROPAGATED)} { set_propagated_clock [all_clocks] }

# Parasitics
set source $::env(PARASITICS)
switch $source {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    # One nominal extraction, read into each corner with sign-off's scale of
    # the capacitance (C_UNIT 1.12 PF slow, 0.88 PF fast), as the views do
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF_OUT)
    set stream [open $::env(SPEF_OUT)]
    set spef [read $stream]
    close $stream
    set unit [string first "\n*C_UNIT 1 PF\n" [string range $spef 0 2000]]
    if {$unit < 0} { error "extracted SPEF has no '*C_UNIT 1 PF' line in its header" }
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set corner_spef [file rootname $::env(SPEF_OUT)]_$corner.spef
      set stream [open $corner_spef w]
      puts -nonewline $stream [string replace $spef $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
      close $stream
      read_spef -corner $corner $corner_spef
    }
    set source "OpenRCX $::env(RCX_RULES), capacitance x1.12 slow and x0.88 fast"
  }
  spef {
    # load_design.tcl has read it into each corner ahead of the SDC
    if {![info exists ::env(SPEF)]} { error "no SPEF given" }
    set source "SPEF [format $::env(SPEF) slow] and [format $::env(SPEF) fast]"
  }
  default { error "unknown parasitics $source" }
}

# A SPEF of another netlist, or a database without routes, leaves drivers
# unannotated and gives slacks without wires, so it is stopped here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unreadable annotation report: $annotation"
}

# Drivers of nothing have no wire to annotate: the tree builder's dummy
# loads, the write ports' unused read data and ignored inputs
set listed 0
set floating 0
set ideal_clock 0
set in_list 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ unannotated drivers} $name]} { set in_list 1; continue }
  if {[string match "Found *" $name]} { set in_list 0; continue }
  if {!$in_list || $name eq ""} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "unannotated driver $name not found" }
    set net [$port getNet]
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
  }
  if {$loads == 0} {
    incr floating
  } elseif {!$::env(PROPAGATED) && [$net getSigType] eq "CLOCK"} {
    # Ideal clocks take no wire delay, and placement estimates skip their nets
    incr ideal_clock
  }
}
if {$listed != $unannotated} { error "annotation report lists $listed of $unannotated unannotated drivers" }
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
incr drivers [llength [all_inputs]]
set missing [expr {$unannotated - $floating - $ideal_clock}]
puts "parasitics: $source, $unannotated of about $drivers drivers unannotated, $floating of them drive nothing, $ideal_clock drive ideal clock nets"
if {$missing > 10} {
  error "$missing drivers with loads have no parasitics from $source"
}

set out [open $::env(OUT) w]
puts $out "clock,period_ns,check,scene,endpoint,slack_ns"
foreach {check scene delay} {setup slow max hold fast min} {
  set ends [find_timing_paths -scenes $scene -path_delay $delay -path_group $clock \
    -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $ends]} { error "no $check endpoints of $clock at the $scene corner" }
  set worst 1e30
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
    puts $out [format "%s,%.4f,%s,%s,%s,%.4f" $clock $period $check $scene \
      [get_full_name [$end pin]] $slack]
  }
  puts [format "%s %s %s: %d endpoints, WNS %.3f ns, TNS %.3f ns" $clock $check $scene [llength $ends] $worst $total]
}
close $out
