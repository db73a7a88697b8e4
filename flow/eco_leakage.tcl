# LEAKAGE RECOVERY BY VT SWAPS
# Sourced by flow/eco_swap.tcl after its setup swaps, with the routed layout, its parasitics and the
# flow's SDC loaded. At SS and 100 C, leakage is about 40% of the idle standard-cell power, and an
# LVT cell leaks about seven times as much as its RVT twin, an SLVT cell six times as much as its
# LVT twin. Every cell whose paths keep a wide setup margin at the slow corner therefore goes to its
# next slower flavour (SLVT to LVT, LVT to RVT), flops included. A swap is undone when a path through
# the cell falls under the floor or a pin of its nets goes over the slew cap. A slower cell only
# lengthens the paths through it, and a swap is also undone when a flop's hold
# slack falls under the hold floor. Cells that drive clock nets are left
# alone, since a swap there moves the clock arrivals.

# Setup slack in ps that every path through a swapped cell keeps at the slow corner, and the slew
# in ps that every pin of its nets keeps (the flow's 10% margin under the 320 ps limit).
set leakage_floor 50.0
set leakage_slew_cap 288.0

proc slower_twin { cell } {
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour] } {
    return ""
  }
  set twin [expr { $flavour eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R" }]
  if { [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# The worst setup (max) or hold (min) slack of the paths through any data pin of the cell. A pin
# on no constrained path reads as a very large slack. A flop's clock pin reads the clock's own
# arrival, not a data path, so it is left out.
proc cell_slack { cell { delay max } } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin is_register_clock] } {
      continue
    }
    set slack [get_property $pin slack_$delay]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

proc driven_slew { cell } {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set worst [expr { max($worst, [get_property $load slew_max]) }]
    }
  }
  return $worst
}

# A slower flop can need a longer hold time at its data pins, so its hold slack may not fall under
# the hold floor of flow/eco_swap.tcl unless it was there before.
proc leakage_fits { cell hold_before } {
  set hold [cell_slack $cell min]
  return [expr { [cell_slack $cell] >= $::leakage_floor && [driven_slew $cell] <= $::leakage_slew_cap
    && ($hold >= $::hold_floor || $hold >= $hold_before) }]
}

# Swaps the cells of the list in groups of the given size, keeps the swaps that fit and returns the
# cells whose swap was undone.
proc swap_for_leakage { names group } {
  set undone {}
  for {set first 0} {$first < [llength $names]} {incr first $group} {
    set names_now [lrange $names $first [expr { $first + $group - 1 }]]
    set hold_before [lmap name $names_now { cell_slack [get_cells $name] min }]
    set batch {}
    foreach name $names_now {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      replace_cell $cell [slower_twin $cell]
      lappend batch [list $name $master]
    }
    set misfits {}
    foreach entry $batch hold $hold_before {
      if { [leakage_fits [get_cells [lindex $entry 0]] $hold] } {
        lappend ::leakage_swapped $entry
      } else {
        lappend misfits $entry
      }
    }
    foreach entry $misfits {
      lassign $entry name master
      replace_cell [get_cells $name] $master
      lappend undone $name
    }
  }
  return $undone
}

# CANDIDATES
# Cells with a slower twin, off the clock network, whose paths have slack to give, widest first.
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [drives_clock $inst] } {
    continue
  }
  set cell [get_cells [$inst getName]]
  if { [slower_twin $cell] eq "" } {
    continue
  }
  set slack [cell_slack $cell]
  if { $slack >= $leakage_floor } {
    lappend candidates [list [$inst getName] $slack]
  }
}
set candidates [lmap entry [lsort -real -decreasing -index 1 $candidates] { lindex $entry 0 }]
puts "Leakage recovery: [llength $candidates] cells with at least $leakage_floor ps of setup slack."

# Large groups first. A group whose paths meet undoes all its cells there, so those cells get a
# second chance in small groups, and SLVT cells that went to LVT a third one towards RVT.
set leakage_swapped {}
set undone [swap_for_leakage $candidates 1000]
puts "Leakage recovery: [llength $leakage_swapped] swapped in groups of 1000, [llength $undone] undone."
set undone [swap_for_leakage $undone 25]
puts "Leakage recovery: [llength $leakage_swapped] swapped after groups of 25, [llength $undone] left."
set again {}
foreach entry $leakage_swapped {
  set cell [get_cells [lindex $entry 0]]
  if { [slower_twin $cell] ne "" && [cell_slack $cell] >= $leakage_floor } {
    lappend again [lindex $entry 0]
  }
}
set before [llength $leakage_swapped]
swap_for_leakage $again 100
puts "Leakage recovery: [expr { [llength $leakage_swapped] - $before }] of [llength $again]\
  SLVT cells went on to RVT."
