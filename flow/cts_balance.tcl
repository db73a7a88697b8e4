# LEVELS OF GATING
# The tree builder raises every subtree towards the latest one by its own estimate, which only the
# ungated tree and the fine gates on the ungated clock reach, so the ungated registers came out
# 35 ps after those behind two gates. Each subtree that holds registers but no further gate is
# moved here onto the mean register arrival: a late one loses delay buffers of the tree builder,
# an early one gets buffers at its input pin. The measure is repeated, since a removed buffer puts
# its loads on the net above and moves the neighbours.
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set step_ps 20
set ::balance_index 0

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_driver { net } {
  set output [$net getFirstOutput]
  return [expr { $output eq "NULL" ? "" : [$output getInst] }]
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || ([$master isSequential] && ![is_gate $inst]) }]
}

# Register clock pins below a net, not through gates, and whether a gate lies below
proc subtree { net } {
  set registers {}
  set gated 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if { [is_gate $inst] } {
      set gated 1
    } elseif { [is_register $inst] } {
      lappend registers $iterm
    } elseif { [output_net $inst] ne "" } {
      lassign [subtree [output_net $inst]] below below_gated
      lappend registers {*}$below
      set gated [expr { $gated || $below_gated }]
    }
  }
  return [list $registers $gated]
}

# Input pins that head a subtree with registers and no gate below its own cell
proc control_points { net } {
  set points {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if { [is_register $inst] || [output_net $inst] eq "" } {
      continue
    }
    lassign [subtree [output_net $inst]] registers gated
    if { $gated } {
      lappend points {*}[control_points [output_net $inst]]
    } elseif { [llength $registers] } {
      lappend points [list $iterm $registers]
    }
  }
  return $points
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [get_property [get_pins [$iterm getName]] arrival_max_rise] }]
  }
  return [expr { $total / [llength $iterms] }]
}

proc remove_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Whether every path below a net ends at one of the given pins
proc covered { net pins } {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if { [dict exists $pins $iterm] } {
      continue
    }
    if { [is_gate $inst] || [is_register $inst] || [output_net $inst] eq "" } {
      return 0
    }
    if { ![covered [output_net $inst] $pins] } {
      return 0
    }
  }
  return 1
}

proc insert_buffers { block master pin count } {
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  $pin disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set name "clkbuf_level_$::balance_index"
    incr ::balance_index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_level_$::balance_index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $pin connect $net
}

set root [[$block findBTerm clk] getNet]
set points [control_points $root]
set registers {}
foreach point $points {
  lappend registers {*}[lindex $point 1]
}
set target [mean_arrival $registers]
utl::info FLW 940 [format "%d subtrees without a further gate, %d registers, target %.1f ps" \
  [llength $points] [llength $registers] $target]

foreach round {1 2 3} {
  # Steps wanted by each subtree
  set moves [dict create]
  foreach point $points {
    lassign $point pin members
    dict set moves $pin [expr { round(($target - [mean_arrival $members]) / $step_ps) }]
  }

  # Late subtrees: delay buffers above them, shared ones only where every subtree below is late.
  # A buffer that shares its input net stays, since its loads would slow the tree net above it.
  set below [dict create]
  foreach pin [dict keys $moves] {
    set net [$pin getNet]
    while { [set driver [clock_driver $net]] ne "" && ![is_gate $driver] } {
      if { [string match delaybuf* [$driver getName]] || [string match clkbuf_level_* [$driver getName]] } {
        dict lappend below $driver $pin
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set removed 0
  dict for {buffer pins} $below {
    set least 0
    foreach pin $pins {
      set least [expr { min($least, [dict get $moves $pin]) }]
    }
    set input [[$buffer findITerm A] getNet]
    if { $least < 0 && [llength [clock_loads $input]] == 1 && [covered [output_net $buffer] $moves] } {
      foreach pin $pins {
        dict incr moves $pin
      }
      remove_buffer $buffer
      incr removed
    }
  }

  # Late subtrees: delay buffers on the trunk below the subtree's own input cell
  dict for {pin steps} $moves {
    set inst [$pin getInst]
    while { $steps < 0 } {
      set loads [clock_loads [output_net $inst]]
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if { [is_gate $inst] || [is_register $inst] || [output_net $inst] eq "" } {
        break
      }
      if { [string match delaybuf* [$inst getName]] || [string match clkbuf_level_* [$inst getName]] } {
        set above [clock_driver [[$inst findITerm A] getNet]]
        remove_buffer $inst
        set inst $above
        incr steps
        incr removed
      }
    }
    dict set moves $pin $steps
  }

  # Early subtrees
  set inserted 0
  dict for {pin steps} $moves {
    if { $steps > 0 } {
      insert_buffers $block $balance_master $pin $steps
      incr inserted $steps
    }
  }
  estimate_parasitics -placement
  utl::info FLW 941 "Round $round: $removed delay buffers removed, $inserted buffers inserted"
}

foreach point $points {
  lassign $point pin members
  set offset [expr { [mean_arrival $members] - $target }]
  if { abs($offset) > $step_ps } {
    utl::warn FLW 942 [format "Subtree at %s stays %+.1f ps from the target" [$pin getName] $offset]
  }
}
detailed_placement
