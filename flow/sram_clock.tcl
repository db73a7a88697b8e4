# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM taken off the tree before the build gets a clock buffer of its own beside its clock pin.
# The buffer hangs on the net above an ungated register leaf of the same clock, near the pin, whose
# registers are clocked closest to the mean arrival of all registers on that clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 40
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc average { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [expr { $total / [llength $values] }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc gated_net { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set net [input_net $driver]
  }
  return 0
}

foreach {inst_name net_name} $::sram_clock_nets {
  set root [$block findNet $net_name]
  set clock ""
  foreach bterm [$root getBTerms] {
    foreach candidate [all_clocks] {
      if { [get_name [get_property $candidate sources]] eq [$bterm getName] } {
        set clock $candidate
      }
    }
  }
  if { $clock eq "" } {
    utl::error FLW 923 "SRAM clock net $net_name comes from no clock port"
  }

  # Mean arrival and ungated leaves of the clock
  set arrivals {}
  set leaves [dict create]
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if { $net == "NULL" || [driver_of $net] == "" || [gated_net $net] } {
      continue
    }
    dict lappend leaves $net $arrival
  }
  set mean [average $arrivals]

  # Nearest leaf within reach, closest to the mean
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_cost 1e9
  dict for {net leaf_arrivals} $leaves {
    lassign [[driver_of $net] getLocation] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    set leaf_mean [average $leaf_arrivals]
    set cost [expr { abs($leaf_mean - $mean) + max(0.0, $distance - $reach_um) }]
    if { $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best == "" } {
    utl::error FLW 924 "No ungated leaf of $net_name for $inst_name"
  }
  set parent [input_net [driver_of $best]]

  # Buffer beside the pin, outside the macro's edge
  set macro_box [$inst getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr { [$macro_box xMin] - 3 * $dbu }]
  } else {
    set buffer_x [expr { [$macro_box xMax] + 3 * $dbu }]
  }
  set suffix [string map {. _} $inst_name]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$suffix"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "clknet_sram_$suffix"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  utl::info FLW 925 [format "%s clock from %s, register mean %.1f ps" $inst_name [$parent getName] $mean]
}
global_connect
