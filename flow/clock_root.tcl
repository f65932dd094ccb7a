# A buf_16 at each clock port, after the tree
#
# The SDC drives every input with a buf_4, and the tree builder leaves the
# port net running 2.75 mm to both tree roots of clk_link (0.56 pF): on run
# 13's trial J it reached the first buffer 0.58 ns after the edge, with 0.87
# ns of slew at the far root. A buffer at the pin takes that load off the
# port. Before the tree, the builder takes the buffer's output as its root
# and no longer balances the register tree against the SRAM and gated trees
# (trial I), so the buffer goes in once the tree is built, and every branch
# moves by about the same.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach clock_port {clk_link clk_rx} {
  set bterm [[ord::get_db_block] findBTerm $clock_port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $clock_port] -load_pins $loads -location [list $x $y] \
    -buffer_name ${clock_port}_root_buf -net_name ${clock_port}_root
  puts [format "clock root: %s, buffer for %d loads at %.1f %.1f um" $clock_port [llength $loads] $x $y]
}
