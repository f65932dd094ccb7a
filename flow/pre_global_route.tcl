# Global route: fanout repair, SRAM pin diodes, trunk rule on the clock
# trees, the stage margin

# Nets of thousands of loads (scan_en, the synchronized resets) are buffered
# here on placement estimates. Left to the repair after global routing, each
# new repeater reroutes the net, and run 4 spent over 15 minutes on scan_en
# alone without finishing.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# Antenna diodes at the SRAMs' inputs and at the gates that their outputs
# drive, before any wire (flow/macro_diodes.tcl)
source $::env(PROJECT_DIR)/flow/plan.tcl
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
macro_pin_diodes sg13g2_antennanp $plan::pin_halo 30.0
detailed_placement
global_connect

# Double width and spacing on the clock trunks: nets of the two main trees,
# ahead of any clock gate, that feed clock buffers alone and span 300 um or
# more. A rule on every inner net of every gated subtree (about 900 nets)
# overflowed the channels in run 4.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  create_ndr -name clock_trunk -width *2 -spacing *2
  set trunk_rule [$block findNonDefaultRule clock_trunk]
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

set trunk_span [expr {300 * [$block getDbUnitsPerMicron]}]
set trunk_nets 0
set pending {}
foreach port {clk_link clk_rx} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set buffers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if {$loads == 0 || $loads != $buffers || [llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $trunk_span} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"

# Layer capacities for global routing (flow/grt_layers.tcl)
source $::env(PROJECT_DIR)/flow/grt_layers.tcl

set ::env(SETUP_SLACK_MARGIN) 0.2
