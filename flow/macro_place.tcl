set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set site_width 0.054
set channel $::env(SRAM_CHANNEL)
set sram_halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set sram_halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set sram_mouth [expr { round($::env(SRAM_MOUTH) * $dbu) }]

# PAIRS
# The SRAM pins are all on the west edge of the macro. The west SRAM of each pair is mirrored (MY),
# so the pins of both face the channel between them, where the hold buffers of the SRAM inputs go.
# Columns: west instance, east instance, master, edge, centre of the pair as a fraction of the core width.
set pairs {
  {u_cs0 u_cs1 fakeram_256x64  north 0.25}
  {u_cs2 u_cs3 fakeram_256x64  north 0.75}
  {u_cf0 u_cf1 fakeram7_256x32 south 0.14}
  {u_gs0 u_gs1 fakeram7_256x32 south 0.36}
  {u_gs2 u_gs3 fakeram7_256x32 south 0.64}
}

proc find_sram { block wrapper master } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp "^${wrapper}\[./\]u_ram\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 910 "No $master found under $wrapper"
}

# PLACEMENT
set placed 0
foreach pair $pairs {
  lassign $pair west east master edge centre
  set west_inst [find_sram $block $west $master]
  set east_inst [find_sram $block $east $master]
  set width [expr { [[$west_inst getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$west_inst getMaster] getHeight] / double($dbu) }]
  set x [expr { $core_left + $centre * $core_width - $width - $channel / 2 }]
  set x [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
  set y [expr { $edge == "north" ? $core_top - $height : $core_bottom }]
  set east_x [expr { $core_left + round(($x + $width + $channel - $core_left) / $site_width) * $site_width }]
  place_macro -macro_name [$west_inst getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east_inst getName] -location [list $east_x $y] -orientation R0 -exact

  # Keep-outs
  # Both SRAMs get a halo. A soft blockage keeps the global placer out of the mouth of the channel, the last
  # SRAM_MOUTH um inside it and as far again outside, where the pin wires of both SRAMs meet.
  foreach inst [list $west_inst $east_inst] {
    odb::dbBox_create $inst $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y
  }
  set channel_left [expr { round(($x + $width) * $dbu) }]
  set channel_right [expr { round($east_x * $dbu) }]
  if { $edge == "north" } {
    set open_end [expr { round($y * $dbu) }]
  } else {
    set open_end [expr { round(($y + $height) * $dbu) }]
  }
  set blockage [odb::dbBlockage_create $block $channel_left [expr { $open_end - $sram_mouth }] \
    $channel_right [expr { $open_end + $sram_mouth }]]
  $blockage setSoft
  incr placed 2
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 911 "SRAM [$inst getName] is not one of the ten planned"
  }
}
utl::info FLW 912 "Placed $placed SRAMs"
