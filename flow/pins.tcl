set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sram_box { block wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_ram\$" [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 930 "No SRAM under $wrapper"
}

proc ports { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# NORTH AND SOUTH GAPS
# Pins keep 2 um away from the SRAM edges on either side of the gap.
set keep_away [expr { 2.0 * $dbu }]
set north_from [expr { ([[sram_box $block u_cs1] xMax] + $keep_away) / $dbu }]
set north_to [expr { ([[sram_box $block u_cs2] xMin] - $keep_away) / $dbu }]
set south_from [expr { ([[sram_box $block u_gs1] xMax] + $keep_away) / $dbu }]
set south_to [expr { ([[sram_box $block u_gs2] xMin] - $keep_away) / $dbu }]

# CONSTRAINTS
# The chain enters on the west edge and leaves on the east edge. The channel port comes from the north
# over the gap between the two channel-store pairs, and every other port is on the south edge between
# the two Gram-store pairs.
set_io_pin_constraint -pin_names [ports $block {chain_in_*}] -region left:*
set_io_pin_constraint -pin_names [ports $block {chain_out_*}] -region right:*
set_io_pin_constraint -pin_names [ports $block {ch_*}] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [ports $block {res_* ring_* scan_* rst_n}] \
  -region bottom:$south_from-$south_to

# CLOCK PIN
# clk sits on the M5 track nearest the middle of the south edge.
set die [$block getDieArea]
set track_offset 0.012
set track_pitch 0.048
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set middle [expr { $track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch }]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary
