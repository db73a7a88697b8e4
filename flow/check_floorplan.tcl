set misses 0
proc judge { ok what } {
  global misses
  if { $ok } {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr misses
  }
}

proc microns { block value } {
  return [expr { $value / double([$block getDbUnitsPerMicron]) }]
}

if { [catch {
  # DATABASES
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
  set floorplan [[$floorplan_db getChip] getBlock]
  read_db $::env(RESULTS_DIR)/3_place.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr { [microns $block [$core dx]] * [microns $block [$core dy]] }]

  # ROUTING LAYERS
  judge [expr { $::env(MAX_ROUTING_LAYER) == "M7" && $::env(MIN_ROUTING_LAYER) == "M2" }] \
    "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

  # UTILIZATION AND OUTLINE
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]] }]
  }
  set starting [expr { 100.0 * $area / $core_area }]
  judge [expr { abs($starting - $::env(FLOORPLAN_UTILIZATION)) <= 1.5 }] \
    [format "starting utilization %.2f%% (target %s%%, cells after the scan swap and SRAMs)" \
    $starting $::env(FLOORPLAN_UTILIZATION)]
  set outline [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f um" \
    [microns $block [$die dx]] [microns $block [$die dy]] \
    [microns $block [$core xMin]] [microns $block [$core yMin]] [microns $block [$core xMax]] [microns $block [$core yMax]]]
  judge [expr { $outline eq "die 215.946 x 133.920 um, core 3.456 2.160 212.490 131.760 um" }] \
    "$outline (fixed outline: die 215.946 x 133.920 um, core 3.456 2.160 212.490 131.760 um)"
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr { $placed + [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
  }
  puts [format "INFO  placed utilization %.2f%% (cells, taps and SRAMs over the core)" [expr { 100.0 * $placed / $core_area }]]

  # SRAMS
  # Each pair is listed west first, with the core edge that both SRAMs must touch.
  set site [expr { [[lindex [$block getRows] 0] getSpacing] }]
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      regexp {^([a-z_0-9]+)[./]u_ram$} [$inst getName] -> wrapper
      dict set srams $wrapper $inst
    }
  }
  judge [expr { [dict size $srams] == 10 }] "ten SRAMs ([lsort [dict keys $srams]])"
  set pairs {{u_cs0 u_cs1 north} {u_cs2 u_cs3 north} {u_cf0 u_cf1 south} {u_gs0 u_gs1 south} {u_gs2 u_gs3 south}}
  set rows [$block getRows]
  foreach pair $pairs {
    lassign $pair west east edge
    set west_inst [dict get $srams $west]
    set east_inst [dict get $srams $east]
    foreach inst [list $west_inst $east_inst] orient {MY R0} {
      set box [$inst getBBox]
      set flush [expr { $edge == "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin] }]
      set grid [expr { ([$box xMin] - [$core xMin]) % $site == 0 && [$box yMin] % 48 == 0 }]
      judge [expr { $flush && [$inst getOrient] == $orient && [$inst isFixed] && $grid }] \
        "[$inst getName] fixed, $orient, flush with the $edge core edge, x on the site grid, M4 pins on track"
      set halo [$inst getHalo]
      set clear 1
      set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) }]
      set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) }]
      foreach row $rows {
        set row_box [$row getBBox]
        if { [$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x &&
             [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y } {
          set clear 0
        }
      }
      judge [expr { $halo != "NULL" && $clear }] "[$inst getName] halo, no rows within it"
    }
    set channel [microns $block [expr { [[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax] }]]
    judge [expr { abs($channel - $::env(SRAM_CHANNEL)) < 0.06 }] \
      [format "channel $west to $east %.3f um, pin edges facing" $channel]
    set channel_left [[$west_inst getBBox] xMax]
    set channel_right [[$east_inst getBBox] xMin]
    set open_end [expr { $edge == "north" ? [[$west_inst getBBox] yMin] : [[$west_inst getBBox] yMax] }]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [$blockage isSoft] && [$box xMin] <= $channel_left && [$box xMax] >= $channel_right &&
           [$box yMin] < $open_end && [$box yMax] > $open_end } {
        set covered 1
      }
    }
    judge $covered "soft blockage at the mouth of the channel $west to $east"
  }

  # PINS
  set gap_north [list [[[dict get $srams u_cs1] getBBox] xMax] [[[dict get $srams u_cs2] getBBox] xMin]]
  set groups [list \
    {chain_in_*} west $::env(IO_PLACER_H) {} \
    {chain_out_*} east $::env(IO_PLACER_H) {} \
    {ch_*} north $::env(IO_PLACER_V) $gap_north \
    {res_* ring_* scan_* clk rst_n} south $::env(IO_PLACER_V) {}]
  set pin_misses {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {patterns edge layer span} $groups {
      foreach pattern $patterns {
        if { $expected == "" && [string match $pattern $name] } {
          set expected [list $edge $layer $span]
        }
      }
    }
    lassign $expected edge layer span
    set pins [$bterm getBPins]
    if { $expected == "" || [llength $pins] != 1 } {
      lappend pin_misses $name
      continue
    }
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set pin_layer [[lindex [$pin getBoxes] 0] getTechLayer]
    switch $edge {
      west { set on_edge [expr { [$box xMin] == [$die xMin] }] }
      east { set on_edge [expr { [$box xMax] == [$die xMax] }] }
      north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
      south { set on_edge [expr { [$box yMin] == [$die yMin] }] }
    }
    if { $span != "" } {
      set on_edge [expr { $on_edge && [$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1] }]
    }
    if { !$on_edge || [$pin_layer getName] != $layer || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED} } {
      lappend pin_misses $name
    }
    incr pin_count
  }
  judge [expr { [llength $pin_misses] == 0 }] "$pin_count signal pins on their edges and layers [lrange $pin_misses 0 9]"
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  judge [expr { abs([$clock_box xCenter] - $middle) <= 48 }] \
    [format "clk at x = %.3f um, middle of the south edge %.3f um" [microns $block [$clock_box xCenter]] [microns $block $middle]]

  # Adjacent nodes abut west to east, so every chain_in pin lies at the height of its chain_out partner.
  set unpaired {}
  set pairs 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^chain_in_(.*)$} [$bterm getName] -> field] } {
      continue
    }
    set partner [$block findBTerm "chain_out_$field"]
    set west_box [[lindex [$bterm getBPins] 0] getBBox]
    if { $partner == "NULL" || [$west_box yMin] != [[[lindex [$partner getBPins] 0] getBBox] yMin] } {
      lappend unpaired [$bterm getName]
    }
    incr pairs
  }
  judge [expr { $pairs == 51 && [llength $unpaired] == 0 }] \
    "$pairs chain_in pins level with their chain_out partners [lrange $unpaired 0 9]"

  # SCAN
  # Chains and enables are traced through the buffers that placement adds.
  proc through_buffers { net } {
    set reached {}
    set pending [list $net]
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          lappend reached [$bterm getName] $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [regexp {^(BUF|HB)} [$master getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend pending [$output getNet]
            }
          }
        } else {
          lappend reached [[$iterm getMTerm] getName] $iterm
        }
      }
    }
    return $reached
  }
  proc source_of { iterm } {
    set net [$iterm getNet]
    while { $net != "NULL" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
          set name [[$driver getMaster] getName]
          if { [string match ICG* $name] } {
            set next [[$driver findITerm CLK] getNet]
          } elseif { [regexp {^(BUF|HB|CKINV|INV)} $name] } {
            set next [[$driver findITerm A] getNet]
          }
        }
      }
      set net $next
    }
    return ""
  }

  set flops {}
  set enable_misses 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match SDFH* $name] } {
      dict set flops [$inst getName] [source_of [$inst findITerm CLK]]
    }
    if { [string match SDFH* $name] || [string match ICG* $name] } {
      if { [source_of [$inst findITerm SE]] != "scan_en" } {
        incr enable_misses
      }
    }
  }
  judge [expr { $enable_misses == 0 }] "SE of every scan flop and clock gate on scan_en ($enable_misses misses)"

  set chained {}
  set lengths {}
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    set domain [expr { $chain < $::env(SCAN_CHAINS) - 1 ? "clk" : "ring_clk" }]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ok 1
    while { 1 } {
      set next {}
      foreach {name term} [through_buffers $net] {
        if { $name in [list SI "scan_out\[$chain\]"] } {
          lappend next $name $term
        }
      }
      if { [llength $next] != 2 } {
        set ok 0
        break
      }
      lassign $next name term
      if { $name != "SI" } {
        break
      }
      set flop [[$term getInst] getName]
      if { [dict get $flops $flop] != $domain || [dict exists $chained $flop] } {
        set ok 0
      }
      dict set chained $flop $chain
      set last $flop
      incr length
      set net [[[$term getInst] findITerm QN] getNet]
    }
    if { [string match *stage1_q* $last] } {
      set ok 0
    }
    judge $ok "scan chain $chain: $length $domain flops from scan_in\[$chain\] to scan_out\[$chain\], last $last"
    dict lappend lengths $domain $length
  }
  judge [expr { [dict size $chained] == [dict size $flops] }] \
    "[dict size $chained] of [dict size $flops] scan flops on a chain"
  dict for {domain counts} $lengths {
    set spread [expr { [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] }]
    judge [expr { $spread <= 2 }] "$domain chains balanced, lengths $counts"
  }
} error] } {
  puts "FAIL  check could not run: $error"
  incr misses
}

if { $misses } {
  puts "$misses floorplan or scan targets missed"
  exit 1
}
puts "Floorplan and scan targets met"
