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
# The channel port comes from the north over the gap between the two channel-store pairs, and every
# other port but the chain is on the south edge between the two Gram-store pairs.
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

# CHAIN PINS
# The chain enters on the west edge and leaves on the east edge. Each chain_in pin sits at the same
# height as its chain_out partner, so that nodes placed side by side abut without a jog. The 51 pairs
# are centred on the die, one every 21 M4 tracks (1.008 um).
set chain_fields [list valid last]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend chain_fields "data\[$bit\]"
}
lappend chain_fields credit
set m4_offset 0.012
set m4_pitch 0.048
set pair_pitch [expr { 21 * $m4_pitch }]
set die_width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set first_y [expr { $die_middle - ([llength $chain_fields] - 1) * $pair_pitch / 2.0 }]
set first_y [expr { $m4_offset + round(($first_y - $m4_offset) / $m4_pitch) * $m4_pitch }]
foreach field $chain_fields {
  set y [expr { $first_y + [lsearch -exact $chain_fields $field] * $pair_pitch }]
  place_pin -pin_name "chain_in_$field" -layer $::env(IO_PLACER_H) -location [list 0 $y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
  place_pin -pin_name "chain_out_$field" -layer $::env(IO_PLACER_H) -location [list $die_width $y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
}
