# h2dp_top functional mode

# Clocks
create_clock -name clk_link -period 7.407 [get_ports clk_link]
create_clock -name clk_rx -period 13.333 [get_ports clk_rx]
set_clock_uncertainty -setup 0.22 [get_clocks clk_link]
set_clock_uncertainty -setup 0.40 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_link clk_rx}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Functional operation holds scan_en and test_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set rx_clock [at_mean_arrival clk_rx]
set link_clock [at_mean_arrival clk_link]

# Receive PHY, west edge
set_input_delay {*}$rx_clock -max 5.3 [get_ports {rx_ch0[*] rx_ch1[*] rx_ch2[*]}]
set_input_delay {*}$rx_clock -min 0.0 [get_ports {rx_ch0[*] rx_ch1[*] rx_ch2[*]}]

# Transmit PHY, east edge
set tx_ports [get_ports {tx_lane0[*] tx_lane1[*] tx_lane2[*] tx_lane3[*]}]
set_output_delay {*}$link_clock -max 3.3 $tx_ports
set_output_delay {*}$link_clock -min 0.0 $tx_ports

# Management controller, north edge
set cfg_inputs [get_ports {cfg_req_valid cfg_req_data[*] cfg_req_first cfg_req_last cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_first cfg_rsp_last cfg_irq}]
set_input_delay {*}$link_clock -max 4.0 $cfg_inputs
set_input_delay {*}$link_clock -min 0.0 $cfg_inputs
set_output_delay {*}$link_clock -max 4.0 $cfg_outputs
set_output_delay {*}$link_clock -min 0.0 $cfg_outputs

# Resets, south edge
set reset_ports [get_ports {rst_link_n rst_rx_n}]
# Both resets assert asynchronously and release through reset_sync, so the
# ports have no clock. The bound keeps their wires to one link period.
set_max_delay 7.407 -ignore_clock_latency -from $reset_ports
# No hold check on an unclocked input
set_false_path -hold -from $reset_ports

# Scan ports, south edge
# The chains are stitched after global placement. Until then scan_in drives
# nothing and scan_out is tied low, so only ports on a chain are taken.
set rx_registers [lmap cell [all_registers -clock clk_rx -cells] {get_full_name $cell}]
set scan_ports_rx {}
set scan_ports_link {}
foreach port [get_ports {scan_in[*]}] {
  set heads [get_fanout -from $port -endpoints_only -flat]
  if {![llength $heads]} continue
  set head [get_cells -of_objects [lindex $heads 0]]
  if {[get_full_name $head] in $rx_registers} {
    lappend scan_ports_rx $port
  } else {
    lappend scan_ports_link $port
  }
}
set scan_ports_out {}
foreach port [get_ports {scan_out[*]}] {
  set starts [get_fanin -to $port -startpoints_only -flat]
  if {[lsearch -exact -not [lmap pin $starts {get_full_name $pin}] [get_full_name $port]] >= 0} {
    lappend scan_ports_out $port
  }
}
# In this mode scan_in reaches only the scan input of the first flop of a
# chain, which the flop ignores, but OpenSTA keeps its setup check live and
# counts the pin as unconstrained unless the port has a clock. Each port is
# timed against its chain's clock with the configuration port's budget. (A
# bound by set_max_delay left the pin unconstrained and stopped CI at global
# placement on a70e618.)
if {[llength $scan_ports_rx]} {
  set_input_delay {*}$rx_clock -max 4.0 $scan_ports_rx
  set_input_delay {*}$rx_clock -min 0.0 $scan_ports_rx
}
if {[llength $scan_ports_link]} {
  set_input_delay {*}$link_clock -max 4.0 $scan_ports_link
  set_input_delay {*}$link_clock -min 0.0 $scan_ports_link
}
if {[llength $scan_ports_out]} {
  # scan_out shows the last flop of a chain, which nobody samples in this
  # mode, bounded like the resets
  set_max_delay 7.407 -ignore_clock_latency -to $scan_ports_out
  # No hold check on an unsampled output
  set_false_path -hold -to $scan_ports_out
}

# Clock crossings
# Two kinds of path run between clk_rx and clk_link. Synchronized ones end
# at the first stage of a sync_bit: Gray pointers, the clk_rx cycle counter,
# handshake and event toggles, levels and the flush handshake. Qualified
# ones start at a held register, written before the synchronized pointer
# or toggle that announces it and stable while it is read: the data of a
# sync_handshake and the line-start entries of video_fifo. Both are found
# by name among the registers of the two clocks.
proc register_pins {clock kind} {
  set pins {}
  foreach pin [get_pins [all_registers -clock $clock $kind]] {
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}

proc synchronized_crossing {from_clock to_clock} {
  set source_pins [register_pins $from_clock -clock_pins]
  set endpoints {}
  set sources {}
  foreach pin [dict values [register_pins $to_clock -data_pins]] {
    if {![string match */stage1* [get_full_name $pin]]} continue
    set found 0
    foreach start [get_pins -quiet [get_fanin -to $pin -startpoints_only -flat]] {
      set name [get_full_name $start]
      if {[dict exists $source_pins $name]} {
        dict set sources $name [dict get $source_pins $name]
        set found 1
      }
    }
    if {$found} { lappend endpoints $pin }
  }
  if {![llength $endpoints]} { error "no synchronizer from $from_clock to $to_clock" }
  return [list [dict values $sources] $endpoints]
}

# Held data reaches registers, SRAM read-port pins and clock gate enables
# of the other clock. The SRAMs write on port A (clk_rx) and read on port
# B (clk_link). A clock gate is the cell u_cell of a clock_gate, or a copy of
# one that the clock tree stage adds for a far group of its registers, so the
# gates are found by their cell.
proc qualified_crossing {from_clock to_clock port} {
  set receivers [register_pins $to_clock -data_pins]
  set sources {}
  set outputs {}
  foreach pin [dict values [register_pins $from_clock -clock_pins]] {
    if {![string match {*[./]held*} [get_full_name $pin]]} continue
    lappend sources $pin
    lappend outputs {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
  if {![llength $outputs]} { return {} }
  set endpoints {}
  foreach pin [get_pins -quiet [get_fanout -from $outputs -endpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[dict exists $receivers $name] || [string match "*/u_macro/${port}_*" $name] ||
        ([string match */GATE $name] && [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1")} {
      lappend endpoints $pin
    }
  }
  if {![llength $endpoints]} { return {} }
  return [list $sources $endpoints]
}

# The flow keeps the hold checks of the crossings (::flow_crossing_hold),
# where OpenSTA aligns both clocks at zero as the shift mode does, since
# shift runs both clock ports from one source and times these paths for
# hold. Run 7 left them unrepaired and missed shift hold by 0.21 ns.
proc crossing_hold_exception {sources endpoints} {
  if {[info exists ::flow_crossing_hold]} return
  set_false_path -hold -from $sources -to $endpoints
}

# clk_rx to clk_link
lassign [synchronized_crossing clk_rx clk_link] rx_sources rx_to_link
# Each ends in a two-flop synchronizer, so only the wire delay is bounded,
# to one link period
set_max_delay 7.407 -ignore_clock_latency -from $rx_sources -to $rx_to_link
# No hold check between unrelated clocks
crossing_hold_exception $rx_sources $rx_to_link

lassign [qualified_crossing clk_rx clk_link B] held_sources held_to_link
if {![llength $held_to_link]} { error "no held data reaches clk_link" }
# Held data is stable for two link clocks or more before its announcement
# arrives, so one link period bounds it
set_max_delay 7.407 -ignore_clock_latency -from $held_sources -to $held_to_link
# No hold check between unrelated clocks
crossing_hold_exception $held_sources $held_to_link

# clk_link to clk_rx
lassign [synchronized_crossing clk_link clk_rx] link_sources link_to_rx
# Read pointers, handshake acknowledges, the flush request and the
# descrambler enable, each into a two-flop synchronizer, bounded as above
set_max_delay 7.407 -ignore_clock_latency -from $link_sources -to $link_to_rx
# No hold check between unrelated clocks
crossing_hold_exception $link_sources $link_to_rx
