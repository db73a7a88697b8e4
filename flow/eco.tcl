source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIGN-OFF PARASITICS
# The SDC is read after them, because the port budgets take their reference pins from the
# clock arrivals.
foreach {corner spef} {slow SS fast FF} {
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$spef.spef
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(SUS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit's clock-pin slew limit, held here at the slow corner.
set ::clock_slew_limit 60

proc slow_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $::clock_slew_limit } {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_state { label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts [format "%s: %s %s worst slack %.1f ps at %s" $label $corner \
        [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "%s: %d clock pins over %d ps, worst %.1f ps" $label [llength [slow_clock_pins]] \
    $::clock_slew_limit $worst]
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc signal_nets_of { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc signal_net_pins { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells by row, for the neighbour search
proc index_rows { block } {
  global rows
  array unset rows
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}

# Cells in the same row within two microns of a cell
proc neighbours { block inst } {
  global rows
  set box [$inst getBBox]
  set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
  set found {}
  foreach entry $rows([$box yMin]) {
    lassign $entry x_min x_max other
    if { $other ne $inst && $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach } {
      lappend found $other
    }
  }
  return $found
}

proc destroy_wires { block names } {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

report_state "before"

log_cmd remove_fillers

# STARTING POINT
set start_nets [signal_net_pins $block]
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_location([$inst getName]) [$inst getLocation]
}
log_cmd global_route -start_incremental

# CLOCK SLEW LEFTOVERS
# A leaf buffer that the tree builder left at one end of a long cluster moves to the middle of its
# sinks, which shortens the longest wire from it, and takes the strongest tree buffer.
set slow_leaves {}
foreach pin [slow_clock_pins] {
  dict incr slow_leaves [get_full_name [get_net -of_objects $pin]]
}
set tree_buffer [lindex $::env(CTS_BUF_LIST) 0]
set clock_moves {}
dict for {name count} $slow_leaves {
  set net [$block findNet $name]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    puts "Clock net $name has $count pins over the limit and no buffer to move."
    continue
  }
  set master [[ord::get_db] findMaster $tree_buffer]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2 }]
  puts "Clock net $name: $count pins over the limit, [$driver getName]\
    ([[$driver getMaster] getName]) moves from [$driver getLocation] to $x $y"
  if { [[$driver getMaster] getName] ne $tree_buffer } {
    replace_cell [$driver getName] $tree_buffer
  }
  $driver setLocation $x $y
  lappend clock_moves [$driver getName]
}

# DATA SLEW AND CAPACITANCE
repair_design_helper

# SETUP AND HOLD
# The parasitics are sign-off's, so the margins only cover the rerouted nets. With the flow's 15 ps
# of hold margin, about 400 hold buffers went in for paths that sign-off passes.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold

report_state "repaired, new nets unrouted"

# CHANGED CELLS
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] } {
    lappend new_cells $name
  } elseif { $start_master($name) ne [[$inst getMaster] getName] } {
    lappend resized_cells $name
  }
}
set removed_cells {}
foreach name [array names start_master] {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed_cells $name
  }
}

# LEGALIZE THE CHANGED CELLS
# Unchanged cells are locked, so that only new, resized and moved cells are placed.
set movable [concat $new_cells $resized_cells $clock_moves]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists start_location($name)] && $start_location($name) ne [$inst getLocation] } {
    lappend moved_cells $name
  }
}

index_rows $block
puts "ECO cells: [llength $new_cells] new, [llength $resized_cells] resized,\
  [llength $moved_cells] moved, [llength $removed_cells] removed"
foreach name [lsort $new_cells] {
  set inst [$block findInst $name]
  puts "  new      $name [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach name [lsort $resized_cells] {
  puts "  resized  $name $start_master($name) to [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $moved_cells] {
  puts "  moved    $name from $start_location($name) to [[$block findInst $name] getLocation]"
}
foreach name [lsort $removed_cells] {
  puts "  removed  $name $start_master($name)"
}

# NETS TO ROUTE AGAIN
# A net is rerouted when its pins changed, or when a cell on it was resized or moved. The router
# takes new access points for cells that gain a neighbour, and a wire that still ends on the old
# one stops it with DRT-1231, so the nets of the changed cells' row neighbours are rerouted too.
set touched {}
dict for {name pins} [signal_net_pins $block] {
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach name [concat $new_cells $resized_cells $moved_cells] {
  set inst [$block findInst $name]
  foreach net [signal_nets_of $inst] {
    dict set touched $net 1
  }
  foreach other [neighbours $block $inst] {
    foreach net [signal_nets_of $other] {
      dict set touched $net 1
    }
  }
}
puts "ECO nets rerouted: [dict size $touched]"
destroy_wires $block [dict keys $touched]
log_cmd global_route -end_incremental

# DETAILED ROUTE
# A pin that still has no access point is named by DRT-1231. The nets of its cell and of that
# cell's neighbours are then rerouted as well, at most three times.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $attempt == 3 || [llength $pins] == 0 } {
    error $message
  }
  set nets {}
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "DRT-1231 names $pin, whose cell is not in the layout"
    }
    foreach cell [concat [list $inst] [neighbours $block $inst]] {
      lappend nets {*}[signal_nets_of $cell]
    }
  }
  set nets [lsort -unique $nets]
  puts "Detailed route attempt $attempt stopped at [expr { [llength $pins] / 2 }] pins without\
    access point, so [llength $nets] more nets are rerouted."
  log_cmd global_route -start_incremental
  destroy_wires $block $nets
  log_cmd global_route -end_incremental
}

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# EXTRACTION
# Extraction rewrites the wires of the database, and a layout written after it lost via end caps
# (17,979 V1 enclosure and 6,000 corner spacing errors at sign-off), so it runs only after the
# final layout is written. The kit has one set of extraction rules, so both corners read the same SPEF.
set spef $::env(OBJECTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef
}
report_state "after"
