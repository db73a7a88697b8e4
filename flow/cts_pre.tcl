# CLOCK WIRES
# The tree is routed on M5 and M6, so it is estimated with M5's resistance instead of the platform's average.
set_wire_rc -clock -layer M5

# COARSE GATES NEAR THE ROOT
# The four unit gates have registered enables with a full cycle, so they are moved next to the clk pin
# and each drives its own subtree. The detailed placer then legalizes them in a row above the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_pin [[$block findBTerm clk] getBBox]
set root_x [expr { ([$clk_pin xMin] + [$clk_pin xMax]) / 2 }]
set root_y [expr { [[$block getCoreArea] yMin] + 2 * $dbu }]
set offset -2
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match u_cg_* [$inst getName]] } {
    $inst setLocation [expr { $root_x + $offset * 2 * $dbu }] $root_y
    $inst setPlacementStatus PLACED
    incr offset
  }
}
if { $offset != 2 } {
  utl::error FLW 920 "Expected four coarse clock gates, found [expr { $offset + 2 }]"
}
detailed_placement

# SRAM CLOCK PINS
# Left on the net, the SRAMs get a macro tree of their own, and the tree builder delays the whole
# register tree by about 400 ps of buffers to match it. They are taken off for the build and hung
# on register leaves afterwards (cts_post.tcl).
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 921 "SRAM [$inst getName] has no clock connection"
  }
  lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 922 "[expr { [llength $::sram_clock_nets] / 2 }] SRAM clock pins taken off the tree"
