# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM taken off the tree before the build is fed by two buffers: one beside a driver of the
# ungated tree, so that the tree's net sees only a short stub, and one beside the SRAM's clock pin.
# The tree net is chosen so that the SRAM is clocked at the mean register arrival less an advance,
# which goes to the SRAM read paths (240 ps access at SS) while the address and write paths and
# the SRAM input hold have room. The choice is corrected twice on the measured arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance_ps 40
set feed_delay_ps 70
set ::nets_per_feed 2
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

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

# Nets of the tree below a root, through buffers but not through clock gates
proc tree_nets { root } {
  set nets {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_arrival { iterm } {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Tree net with the arrival nearest to the wanted one, used by fewer than nets_per_feed feeds
proc nearest_net { candidates wanted feeds } {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival
    set used 0
    foreach feed $feeds {
      if { [[[lindex $feed 0] findITerm A] getNet] == $net } {
        incr used
      }
    }
    if { $used >= $::nets_per_feed } {
      continue
    }
    if { $best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted) } {
      set best $candidate
    }
  }
  return $best
}

proc attach { feed net } {
  lassign $feed first
  set input [$first findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
  set driver [driver_of $net]
  if { $driver != "" } {
    lassign [$driver getLocation] x y
    $first setLocation $x $y
  }
}

set feeds {}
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

  # Target and candidate nets
  set arrivals {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr { [average $arrivals] - $advance_ps }]
  set candidates {}
  foreach net [tree_nets $root] {
    if { [string match clknet_sram_* [$net getName]] || [driver_of $net] == "" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend candidates [list $net [pin_arrival $iterm]]
        break
      }
    }
  }

  # Two buffers: one at the tree net's driver, one beside the pin outside the macro's edge
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set macro_box [$inst getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set last_x [expr { [$macro_box xMin] - 3 * $dbu }]
  } else {
    set last_x [expr { [$macro_box xMax] + 3 * $dbu }]
  }
  set suffix [string map {. _} $inst_name]
  set first [odb::dbInst_create $block $buffer_master "clkbuf_sram_${suffix}_feed"]
  set last [odb::dbInst_create $block $buffer_master "clkbuf_sram_${suffix}"]
  $first setPlacementStatus PLACED
  $last setLocation $last_x $pin_y
  $last setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "clknet_sram_${suffix}_feed"]
  set leaf_net [odb::dbNet_create $block "clknet_sram_${suffix}"]
  $feed_net setSigType CLOCK
  $leaf_net setSigType CLOCK
  [$first findITerm Y] connect $feed_net
  [$last findITerm A] connect $feed_net
  [$last findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  set feed [list $first $pin $target $candidates]
  attach $feed [lindex [nearest_net $candidates [expr { $target - $feed_delay_ps }] $feeds] 0]
  lappend feeds $feed
}
global_connect

# CORRECTIONS
foreach round {1 2} {
  estimate_parasitics -placement
  set moves {}
  foreach feed $feeds {
    lassign $feed first pin target candidates
    set error [expr { [pin_arrival $pin] - $target }]
    if { abs($error) > 10 } {
      set source [pin_arrival [$first findITerm A]]
      lappend moves $feed [expr { $source - $error }]
    }
  }
  foreach {feed wanted} $moves {
    set others {}
    foreach other $feeds {
      if { $other ne $feed } {
        lappend others $other
      }
    }
    attach $feed [lindex [nearest_net [lindex $feed 3] $wanted $others] 0]
  }
}
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed first pin target
  utl::info FLW 925 [format "%s clock at %.1f ps from %s, target %.1f ps" [$pin getName] \
    [pin_arrival $pin] [[[$first findITerm A] getNet] getName] $target]
}
