# ECO STAGE, SECOND SESSION: TIMING REPAIR BY VT SWAPS
# Reads the layout that flow/eco.tcl routed, with the parasitics extracted from it. Cells of the
# paths that miss setup at the slow corner go to their SLVT flavour, cells with a wide setup margin
# go to a slower flavour for leakage (flow/eco_leakage.tcl), and cells of the paths that miss hold go
# to their RVT flavour. The kit's RVT, LVT and SLVT cells have the same outline and
# pins (their LEF views differ only in the implant layers), so a swap needs no placement and no
# routing, and the parasitics stay exact: the timing seen here is the timing that sign-off sees.
# A setup swap is kept only if the hold slack through the cell stays at or above the hold floor at
# both corners, or does not get worse; a hold swap only if the setup slack through the cell stays at
# or above the setup target, or does not get worse.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_1_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The SDC is read after the parasitics, because the port budgets take their reference pins from
# the clock arrivals.
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_1_route.spef
}
set ::clock_tree_built 1
source $::env(SUS_FLOW_SDC)
set_propagated_clock [all_clocks]

# Setup is repaired up to this slack, in ps, and a setup swap may not take hold below the floor.
# Hold is repaired up to its own target. Flat timing at a top reads hold inside a block 4 to 6 ps
# worse than the block alone, so the block keeps 10 ps.
set setup_target 10.0
set hold_floor 10.0
set hold_target 10.0

proc worst_slack { delay corner } {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc report_state { label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      lassign [worst_slack $delay $corner] slack endpoint
      puts [format "%s: %s %s worst slack %.1f ps at %s" $label $corner \
        [expr { $delay eq "max" ? "setup" : "hold" }] $slack $endpoint]
    }
  }
  report_tns
}

# The SLVT flavour of a combinational RVT or LVT cell, or nothing. Flops are left alone: a faster
# flop shortens every hold path that starts at it, in the scan shift mode too.
proc slvt_twin { cell } {
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] } {
    return ""
  }
  if { [[[ord::get_db] findMaster $master] isSequential] } {
    return ""
  }
  if { [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0 } {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The RVT flavour of an LVT or SLVT cell, flops included, or nothing.
proc rvt_twin { cell } {
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base] } {
    return ""
  }
  if { [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0 } {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

# The worst slack of the paths through a cell's outputs, at both corners, for min (hold) or max
# (setup) paths.
proc slack_through { cell delay } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pin] 0]
      if { $path ne "" } {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
  }
  return $worst
}

proc hold_through { cell } {
  return [slack_through $cell min]
}

# The cells that drive a point of the given paths and have a twin, less the refused ones.
proc path_cells { ends twin refused } {
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [lsearch -exact $refused $name] < 0 && [$twin $cell] ne "" } {
        dict set cells $name 1
      }
    }
  }
  return [dict keys $cells]
}

report_state "routed"

set swapped {}
set refused {}

# SETUP
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
  if { [llength $ends] == 0 } {
    break
  }
  set candidates [path_cells $ends slvt_twin $refused]
  puts "Setup round $round: [llength $ends] endpoints under $setup_target ps,\
    [llength $candidates] cells to swap."
  if { [llength $candidates] == 0 } {
    break
  }
  foreach name $candidates {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set before [hold_through $cell]
    replace_cell $cell [slvt_twin $cell]
    set after [hold_through $cell]
    if { $after < $hold_floor && $after < $before } {
      replace_cell $cell $master
      lappend refused $name
    } else {
      lappend swapped [list $name $master]
    }
  }
  report_state "setup round $round"
}

# LEAKAGE
source [file join [file dirname [info script]] eco_leakage.tcl]
report_state "leakage recovery"

# HOLD
for {set round 1} {$round <= 10} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    lappend ends {*}[find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
  }
  if { [llength $ends] == 0 } {
    break
  }
  set candidates [path_cells $ends rvt_twin $refused]
  puts "Hold round $round: [llength $ends] endpoints under $hold_target ps,\
    [llength $candidates] cells to swap."
  if { [llength $candidates] == 0 } {
    break
  }
  foreach name $candidates {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set before [slack_through $cell max]
    replace_cell $cell [rvt_twin $cell]
    set after [slack_through $cell max]
    if { $after < $setup_target && $after < $before } {
      replace_cell $cell $master
      lappend refused $name
    } else {
      lappend swapped [list $name $master]
    }
  }
  report_state "hold round $round"
}

puts "ECO Vt swaps: [llength $swapped] cells, [llength $refused] refused"
foreach entry [lsort -index 0 $swapped] {
  lassign $entry name master
  puts "  swapped  $name $master to [get_property [get_cells $name] ref_name]"
}
foreach name [lsort $refused] {
  puts "  refused  $name"
}
set flavours {}
foreach entry $leakage_swapped {
  lassign $entry name master
  regexp {_ASAP7_75t_(\w+)$} $master -> from
  regexp {_ASAP7_75t_(\w+)$} [get_property [get_cells $name] ref_name] -> to
  dict incr flavours "$from to $to"
}
puts "ECO leakage swaps: [llength $leakage_swapped] ([join [lmap {pair count} $flavours { list $count $pair }] {, }])"
report_state "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
