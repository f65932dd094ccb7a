# Global placement pre-hook: regions at the channel ends
source $::env(PROJECT_DIR)/flow/plan.tcl
source $::env(PROJECT_DIR)/flow/regions.tcl

# The reset distribution stays out of the placer's timing repair: the nets
# with more than 64 reset pins and every net of the reset synchronizers. Its
# rebuffering stopped global placement with RSZ-2008 ("wire step options
# empty") at the driver of a receive reset copy, and with that net held, at
# a reset port's buffer (run 13's trials; at rx_rst_n before the copies
# existed). The resizer buffers them after global placement instead.
set ::reset_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set resets 0
  set synchronizer 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    if {[string match u_*_reset/* [[$iterm getInst] getName]]} { set synchronizer 1 }
  }
  if {$resets > 64 || $synchronizer} { lappend ::reset_nets [$net getName] }
}

# The port buffering that follows this hook skips held nets, so the reset
# ports get their buffer here and only the net behind it is held. Run 14
# held the port nets themselves, and sign-off failed the ports' buffers and,
# in shift mode, removal at the first synchronizer flop (-0.133 ns). Left to
# the port buffering unheld, the net behind the buffer stopped global
# placement with RSZ-2008 again (run 14's trial L).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set held {}
foreach name $::reset_nets {
  set net [[ord::get_db_block] findNet $name]
  set bterms [$net getBTerms]
  set reset_port 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { set reset_port 1 }
  }
  # Clock, scan enable and test mode ports reach the synchronizers too, and
  # keep the handling that sign-off passed in run 14
  if {![llength $bterms] || !$reset_port} {
    lappend held $name
    continue
  }
  set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -load_pins $loads -location [list $x $y] \
    -buffer_name ${name}_port_buf -net_name ${name}_port
  lappend held ${name}_port
  puts "reset port $name: buffer ${name}_port_buf at [format {%.1f %.1f} $x $y] um"
}
set ::reset_nets $held
foreach name $::reset_nets { set_dont_touch [get_nets $name] }
puts "reset nets kept out of placement repair: [llength $::reset_nets]"

# Held unbuffered, those nets gave about 10,000 recovery paths of -3.7 ns,
# which took the placer's timing weights from the data paths: run 13's trial
# placed u_rate and u_cfg_port so that their paths were 2.7 ns short after
# the tree. Placement's own timing leaves them out; later stages read the
# constraints again and time recovery and removal in full.
set_false_path -to [get_pins -hierarchical */RESET_B]
