set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at the size of their scan twin, so the starting utilization holds after the scan swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_(.*)$} $name -> drive suffix] } {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# CORE SIZE
# The core height is a multiple of 2.16 um (8 rows, 45 M4 tracks), so an SRAM flush with the north
# edge has its M4 pins on track like one flush with the south edge. The width takes up the rest of
# the target area within 0.8% of the aspect ratio, and of the two nearest heights the one that comes
# closer to the target utilization is kept.
set site_width 0.054
set height_step 2.16
set area [expr { $cell_area + $macro_area }]
set target [expr { $area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) }]
set aspect $::env(FLOORPLAN_ASPECT)
set steps [expr { sqrt($target / $aspect) / $height_step }]
set best_error inf
foreach height [list [expr { floor($steps) * $height_step }] [expr { ceil($steps) * $height_step }]] {
  set width [expr { min(max($target / $height, 0.992 * $aspect * $height), 1.008 * $aspect * $height) }]
  set width [expr { round($width / $site_width) * $site_width }]
  set error [expr { abs($width * $height - $target) }]
  if { $error < $best_error } {
    set best_error $error
    set core_width $width
    set core_height $height
  }
}

# DIE
# Margins keep the die at the same aspect ratio as the core.
set margin_y 2.16
set margin_x [expr { $aspect * $margin_y }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "Die size: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * $area / ($core_width * $core_height) }]]
