# CLK TREE AT SS
# Sourced alone, it reads the stage's result.
if { [[ord::get_db] getChip] eq "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 4_1_cts.odb 4_cts.sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc gate_depth { net } {
  global gate_depths
  if { [info exists gate_depths($net)] } {
    return $gate_depths($net)
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] eq "CLOCK" } {
        set depth [gate_depth [$input getNet]]
        break
      }
    }
    if { [string match ICG* $master] } {
      incr depth
    }
  }
  set gate_depths($net) $depth
  return $depth
}

proc summary { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  set variance 0.0
  foreach value $values {
    set variance [expr { $variance + ($value - $mean) ** 2 / $count }]
  }
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr { sqrt($variance) }]]
}

# REGISTER ARRIVALS BY GATING LEVEL
array unset gate_depths
set arrivals {}
set by_level [dict create]
set arrival_of [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  dict lappend by_level [gate_depth [$iterm getNet]] $arrival
  dict set arrival_of [$iterm getInst] $arrival
}
lassign [summary $arrivals] count mean low high sigma
utl::info FLW 930 [format "clk registers: %d, mean %.1f ps (%.1f to %.1f), sigma %.1f ps" \
  $count $mean $low $high $sigma]
foreach level [lsort -integer [dict keys $by_level]] {
  lassign [summary [dict get $by_level $level]] level_count level_mean level_low level_high
  utl::info FLW 931 [format "behind %d gates: %d registers, mean %.1f ps (%.1f to %.1f)" \
    $level $level_count $level_mean $level_low $level_high]
}

# SRAM CLOCK PINS
set advances {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_arrival [get_property [get_pins [[$inst findITerm clk] getName]] arrival_max_rise]
    lappend advances [expr { $mean - $sram_arrival }]
  }
}
lassign [summary $advances] sram_count advance advance_low advance_high
utl::info FLW 932 [format "SRAM clock pins: %d, ahead of the register mean by %.1f ps (%.1f to %.1f)" \
  $sram_count $advance $advance_low $advance_high]

# PORT REGISTERS
# Registers that a clk port reaches, or that reach one, through combinational cells.
proc port_registers { port_names direction } {
  set registers {}
  set pending {}
  set seen [dict create]
  foreach port [get_ports $port_names] {
    lappend pending [[sta::sta_to_db_port $port] getNet]
  }
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ($direction eq "forward") != [$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        lappend registers $inst
        continue
      }
      if { [$master isBlock] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other getNet] == "NULL" || [$other getSigType] in {POWER GROUND} } {
          continue
        }
        if { ($direction eq "forward") == [$other isOutputSignal] } {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $registers
}
set port_registers [concat \
  [port_registers {chain_in_valid chain_in_data[*] chain_in_last chain_out_credit ch_valid ch_data[*]
    ch_last res_ready} forward] \
  [port_registers {chain_out_valid chain_out_data[*] chain_out_last chain_in_credit ch_ready res_valid
    res_user[*] res_last res_empty} backward]]
set port_offset 0.0
set port_count 0
set worst_port ""
foreach inst [lsort -unique $port_registers] {
  if { [dict exists $arrival_of $inst] } {
    set offset [expr { [dict get $arrival_of $inst] - $mean }]
    incr port_count
    if { abs($offset) > abs($port_offset) } {
      set port_offset $offset
      set worst_port [$inst getName]
    }
  }
}
utl::info FLW 933 [format "port registers on clk: %d, farthest %+.1f ps from the mean (%s)" \
  $port_count $port_offset $worst_port]

# CLOCK PIN SLEWS
# Register clock pins apart, and every input pin of the tree.
set slews {}
set register_slews {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    lappend slews $slew
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
      lappend register_slews $slew
    }
  }
}
foreach {label values} [list "register clock pins" $register_slews "clock tree pins" $slews] {
  set over_50 0
  set over_60 0
  foreach slew $values {
    incr over_50 [expr { $slew > 50 }]
    incr over_60 [expr { $slew > 60 }]
  }
  utl::info FLW 934 [format "%s: %d, slew max %.1f ps, %d over 50 ps, %d over 60 ps" $label \
    [llength $values] [tcl::mathfunc::max {*}$values] $over_50 $over_60]
}

# ADDED CELLS
set counts [dict create clkbuf 0 delaybuf 0 hold 0]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_WELLTAP" || [$master isBlock] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  foreach prefix [dict keys $counts] {
    if { [string match ${prefix}* [$inst getName]] } {
      dict incr counts $prefix
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 935 [format "cells: %d (tree buffers %d, delay buffers %d, hold buffers %d), area %.0f um2" \
  $cells [dict get $counts clkbuf] [dict get $counts delaybuf] [dict get $counts hold] \
  [expr { double($area) / $dbu / $dbu }]]
