# LONG LEAVES
# The tree builder puts a leaf buffer at its branch point, and the registers of a gated group spread
# over their consumers, so some leaves reach 35 um from their buffer and their far clock pins were
# over 60 ps once routed. Such a buffer moves to the middle of its sinks, which shortens the longest
# wire from it, and the detailed placer legalizes it with the other changes of this stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr { 15 * $dbu }]
set leaf_gain [expr { 3 * $dbu }]

proc leaf_sinks { net } {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$master isSequential] || [string match INV* [$master getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y]
    } else {
      return {}
    }
  }
  if { $driver eq "" || ![string match clkbuf* [$driver getName]] } {
    return {}
  }
  return [list $driver $sinks]
}

proc farthest { x y sinks } {
  set reach 0
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    set reach [expr { max($reach, abs($sink_x - $x) + abs($sink_y - $y)) }]
  }
  return $reach
}

set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf [leaf_sinks $net]
  if { $leaf eq "" } {
    continue
  }
  lassign $leaf driver sinks
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set box [$driver getBBox]
  set old_reach [farthest [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $sinks]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set new_reach [farthest $x $y $sinks]
  if { $old_reach <= $leaf_reach || $old_reach - $new_reach < $leaf_gain } {
    continue
  }
  $driver setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
  incr moved
  puts [format "Leaf %s: %s moves, farthest sink %.1f um before, %.1f um after" [$net getName] \
    [$driver getName] [expr { double($old_reach) / $dbu }] [expr { double($new_reach) / $dbu }]]
}
utl::info FLW 923 "$moved leaf buffers moved to the middle of their sinks"
detailed_placement
